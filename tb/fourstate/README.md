# Astilbe-SSU: four-state simulation of the RTL

A short simulation of each level's RTL in Icarus Verilog, in which every flop starts unknown (X), to
show that reset brings every control output and the control state behind it to a known value, and
keeps it known while the unit works and idles. Sign-off's gatesim starts the flops from random
values and from all ones; this run starts them unknown. Driven by make (mk/ci.mk), in `make test`.

## 1. Use

| command | what |
|---|---|
| `make fourstate` | both levels: `tb/fourstate/run.sh slice build/ci/fourstate/slice`, then `top` |
| `make fourstate-selftest` | the top with `rst_n` low for one edge, the slice with one flop left out of reset; each must end FOURSTATE FAIL and name the signal it finds unknown |
| `tb/fourstate/run.sh LEVEL OUT [SPOIL]` | one run; status 0 FOURSTATE PASS, 1 FOURSTATE FAIL, 2 cannot run |

Needs `yosys` (read_slang), Icarus 13 (`iverilog`, `vvp`; Debian 13's Icarus 12 leaves the kit
models' delayed timing-check signals undriven, and run.sh then stops with status 2), `python3`,
`$FLOW_HOME` (the kit's Verilog models) and the kit's Liberty decompressed under build/kit/lib.
A run takes 2 s (slice) and 8 s (top), 0.3 GB at most.

## 2. How a run is made (`run.sh`)

2.1 Stimulus (`stimulus.py`): the reference model (model/ssu_model.py) runs CFG_READ CAP, one store
and CFG_READ STATUS, and writes the run's hex files: micro-ops with the status words expected,
every lane's beats, the memory image; for the slice, this lane's beats, address entries and
sub-line words, and the BIST result. The store is strided, NF = 2, EEW = 32, VL = 16, base
0x1004, stride 8: three lines, two crossing segments (specification 1.4).

2.2 RTL (`elab.tcl`): Icarus 13 does not read the RTL itself (variable indices into packed arrays
of arrays, concurrent assertions). Yosys' read_slang elaborates it as synthesis does (SYNTHESIS
defined, assertions left out); `proc` alone turns processes into registers and multiplexers, with
no initial values; `pmuxtree` and `bwmuxmap` write parallel cases and variable part-selects as
multiplexers and AND/OR, which give X for an unknown select. The kit's clock gate and the root
clock mux's INVx2 and AO22x2 are the kit's Verilog models; the SRAM is tb/fakeregfile_64x64.sv,
copied into the run folder with `path.getc(i)` written as `path[i]`, which Icarus 13 reads.

2.3 Benches (`fourstate_top_tb.sv`, `fourstate_slice_tb.sv`): inputs driven and outputs sampled at
the falling edge of `clk`; `rst_n` low for 4 rising edges, one short of the specification's least of 5 cycles
(section 10.2; a weakness listed in the README's open items); data that no valid qualifies is driven X (`uop_data`, each lane's `lane_data` and
`lane_tag`; at the slice also `ctl_desc_*` until the first descriptor, which then hold, 6.2).

## 3. What counts as control, and is checked every cycle from edge 5

Edge 5 is the fifth rising edge after `rst_n` falls: by the specification (10.2) the top's
outputs are reset at edge 4 and the slices' at edge 5.

| level | control outputs | control state inside | data, known while its valid is high |
|---|---|---|---|
| top | `lane_ready[7:0]`, `uop_ready`, `lw_valid`, `st_valid`, `scan_out[39:0]` | datapath root gate enable `u_clk_rst.dp_en_q`; each slice's root gate enable; the credit counter (`w_q`, `d_q`, `credit_in_q`, `credit_ok_o`) | `lw_data`, `lw_mask`, `lw_addr` with `lw_valid`; `st_data` with `st_valid` |
| slice | `lane_ready`, `sub_avalid`, `sub_valid`, `sub_err`, `bist_done`, `bist_pass`, `scan_out[3:0]` | root gate enable `icg_en`; descriptor queue valid bits `u_ctl.q_v` | `sub_aline`, `sub_aoff`, `sub_aid` with `sub_avalid`; `sub_data` with `sub_valid`; `bist_fail_info` with `bist_done` |

Control is what another unit acts on in the same cycle without a qualifier: handshakes, valids,
the status bits that the top gathers into STATUS and BIST_RESULT, and the scan outputs. Clock-gate
enables count because an unknown enable gives every flop behind the gate an unknown clock; the
credit counter because it decides whether a line issues (4.2). Buses that a valid qualifies are
data: they may be unknown while their valid is low.

Function, against the model: each status word exactly 2 cycles after acceptance (3.2); every
line write's bytes against the model's image, line-aligned, bytes outside the mask 0 (2); at the
slice, each address entry (7.2), each sub-line word in cycle 4 after its grant's cycle 0 (7.4, 9)
and the BIST result (11.2).

## 4. Runs

CI dry run on a clean clone of commit e3fa1f0 with tb/fourstate/ and mk/ci.mk not yet committed
(Icarus 13.0, Yosys 0.69; build/ci/fourstate/): slice FOURSTATE
PASS, 802 cycles checked, 2 address entries and 2 sub-line words as the model, BIST done 643
cycles after its start, pass; top FOURSTATE PASS, 165 cycles checked, 3 line writes giving the
model's 128 bytes, 2 status words. Bad inputs: the top with `rst_n` low for 1 edge fails from
cycle 7 (`u_clk_rst.dp_en_q` unknown: the datapath gate opens after the internal reset has ended,
10.2, 10.4), then the credit counter and `lw_valid`; the slice with its sticky lane-error flop
left out of reset fails from cycle 5 (`sub_err`).

## 5. Known limits

- The elaborated RTL is simulated, not the source: an unknown `if` condition gives the merge of
  both branches (X where they differ), as gates do, where a simulator of the source would take
  the else branch. The check is therefore no more optimistic than the RTL; it may be more
  pessimistic, which no run has shown.
- One store, one lane at the slice, no stalls, no BIST at the top: a short run, for reset and the
  path from reset to work and back to idle, not for coverage.
- The slice's own 1-edge reset is not a bad input: the slice's force counter (10.4) resets it
  from one edge, so the slice's case is a flop left out of reset instead.
