# Astilbe-SSU: the project's own checks over the hierarchy

Measurements that sign-off does not make (sign-off judges each level alone): flat timing and
core-clock skew over the whole hierarchy, standard-cell power at peak and idle from the bench's
activity, our own IR maps, each level's floorplan figures, and the scan chain flush. Driven by
make (mk/checks.mk); outputs under build/checks/ (never committed); short excerpts of a run under
reports/<check>/ (committed, `make checks-reports`).

Each check prints what it read (database, stage, its date, how the parasitics were made) and its
figures, writes `summary_<check>.txt` in its run folder, and ends with status 0 when its limits are
met, 1 when one is not, 2 when it cannot run: a missing, stale or unreadable file, a figures line
not understood, a tool that fails, crashes or passes its time limit (`CHECKS_TIMEOUT`, 7,200 s a
tool run). A figure is never taken as zero: every tool run ends its figures with `complete 1`, and
checks/judge.py refuses a figures file without it. Where one input is missing the others are still
judged and printed, and the check ends with status 2. make itself ends with status 2 on any
failure and names the script's status ("Error 1" or "Error 2").

## 1. Use

| command | what |
|---|---|
| `make checks` | export, then all checks below on `build/<block>/7_eco.odb`; status 2 before 1 |
| `make checks-export` | each level's netlist (`write_verilog`) and parasitics from its database; the others need it |
| `make checks-figures`, `-timing`, `-power`, `-ir`, `-scan` | one check (IR needs power's peak run) |
| `make checks-scan-example` | the flush on a small stitched example |
| `make checks-selftest` | each check fed a bad input; every case must fail (needs a finished run) |
| `make checks-ci` | no flow output needed: checks/judge_selftest.py, the cell models against the kit's, the flush on the example and its broken copy, the skew procedures on a small netlist (25 s, 0.3 GB) |
| `make checks-skew-selftest` | the skew procedures alone (checks/skew/selftest.sh, 2.7; about 1 s) |
| `make checks-reports` | excerpts of the run under reports/ |

Variables: `CHECKS_SLICE_STAGE`, `CHECKS_TOP_STAGE` (default `7_eco`, the flow's final stage),
`CHECKS_DB` (folder holding `BLOCK/STAGE.odb`, default `build`), `CHECKS_RUN` (default
`build/checks/run_<slice stage>_<top stage>`), `CHECKS_THREADS` (4; the flow's `THREADS` is not
used). Before the final databases exist, e.g. `make checks CHECKS_SLICE_STAGE=6_final
CHECKS_TOP_STAGE=4_cts`. A check stops when a database changed since its export (the export
records its time).

Parasitics: a routed database is extracted (`extract_parasitics`, the kit's `rcx_patterns.rules`);
an unrouted one gets placement estimates (`estimate_parasitics -placement -spef_file`); a partly
routed one stops the export. Every check prints which. The flat timing also takes sign-off's
`OUT/parasitics/CORNER.spef` through `TOP_SPEF` and `SLICE_SPEF`.

## 2. Checks

### 2.1 Flat timing and skew (`flat_timing.tcl`, `run_timing.sh`)

Reads: the kit's Liberty of the corner (all Vt), the SRAM view (build/views/fakeregfile_64x64.lib),
the slice's netlist (module `ssu_slice`, once) and the top's (which instantiates it eight times),
linked as `ssu_top`; the top's SPEF, and the slice's SPEF on each of `u_slice_0..7`
(`read_spef -path`); `constraints/ssu_top.sdc` with `SIGNOFF_MODE` func or shift and
`clock_tree_built` set; clocks propagated. One sta run a mode and corner: func SS, func FF, shift
SS, shift FF.

Figures and limits (requirements, Exit): worst setup slack at SS >= 0 in both modes; worst hold
slack at SS and FF >= 0 in both modes; no register clock pin that no clock reaches; core-clock skew
over every register clock pin of the top and the eight slices at most 100 ps (func, SS and FF;
specification 10.10), figure `hier_sinks_skew_ps`. Skew is the spread of the sinks' latency of the
clock's rising edge, each taken midway between its early and late arrival (the 5% derates are
symmetric). Also given, not judged: skew over all flip-flops (`hier_flops_skew_ps`), of the top's
own flops and within each slice (flip-flops only), the sinks counted by kind, OpenSTA's
`report_clock_skew`, setup at FF, and in shift mode the worst hold and setup slack of the chains'
own pins (SI, lockup latches' D).

Sinks (`checks/lib/skew.tcl`, procedures `chk_clock_sinks`, `chk_sink_arrivals`): what
`all_registers -clock_pins` gives and every leaf pin whose Liberty port is a clock, since
`all_registers` gives the SRAM's `rclk` only (its Liberty has no ff group). Kinds: flip-flops
(`SDF*`, `DFF*`), latches (`DLL*`, `DHL*`: the lockup latches), the staging SRAM's `rclk` and `wclk`;
clock gates' `CLK` pins (`ICG*`) are cells of the tree, counted and left out. A clock pin of any
other kind stops the check (status 2, naming the pins) until `chk_sink_kind` classifies it: it is
never left out of the figure silently. A sink off the clock network is unclocked, even where a data
arrival reaches it, and counts in `unclocked_registers` (limit 0). The judge stops (status 2) when
the SRAM clock pins counted are not 64 (32 macros, two pins each) or when the all-sinks figure is
below the flip-flops' one. OpenSTA's own `report_clock_latency` and `report_clock_skew` see only
`all_registers`' pins (not `wclk`).

Limits of the check: the top's SDC does not derate the staging SRAM (the slice's SDC does, 10%):
the flat run applies the slice's derate itself. In shift mode OpenSTA passes no rising edge through
a kit clock gate whose SE is held at 1, so the check holds `scan_en` = 1 on the scan flops' SE pins
instead of the port and leaves the gates' SE free. The kit's SDFH Liberty keeps an unconditional
hold arc on D, so shift mode also times functional D paths that SE = 1 leaves unused; they are
judged as they stand. Unannotated drivers with loads stop the check; drivers with no load (the
tree builder's dummy loads) are left out.

### 2.2 Power at peak and idle (`power.tcl`, `run_power.sh`)

Reads: the same netlists and parasitics; the bench `tb/ssu_tb.sv` with `+test=workload`, run on
the gate-level netlists (top and all eight slices) in Verilator with `tb/fakeregfile_64x64.sv`,
`tb/ssu_fault_pkg.sv`, `rtl/ssu_pkg.sv` and the cell models of 2.6. The bench runs unchanged; the
wrapper `sim/chk_power_top.sv` dumps one window a run (`+chk_from_ns`, `+chk_to_ns`), cut from the
windows the bench prints (`FIGURE peak_start_ns` ... `idle_end_ns`) in a first run to its end,
which must print `BENCH PASS`. Power in sta at TT with `read_vcd`; at least 95% of the pins'
activity must come from the dump.

Figures: standard-cell internal, switching and leakage power in each window (every leaf instance
but the SRAMs), per level; the 32 SRAMs at 2 mW each (requirements 8; DR-13), not from their view;
idle over peak at most 15% (Exit; requirements 9). The peak run also writes each instance's power
for the IR maps.

### 2.3 IR maps (`ir.tcl`, `run_ir.sh`)

Reads: each level's database; the instances' power at peak from 2.2, at 1.0 and 1.25 times; the
top's bump points written with its database (`BLOCK/power_sources.toml`, four points on the M9
straps under each pad, each a 1 um square source; the summary says whether they equal
`flow/ssu_top/power_sources.toml`, which sign-off reads); the slice is fed over its own supply pins.
OpenROAD `analyze_power_grid` for VDD and VSS at the TT Liberty's `nom_voltage` (0.7 V).
Resistances: the platform's `set_layer_rc` values, M8 and M9 at 0.01 kohm/um as sign-off takes
them. PNG maps of the drop on M1 in `CHECKS_RUN/pictures/`.

Figures and limits: worst drop at any cell pin per net and level; the top's worst drop at the
slices' supply pins; their sum (top at the slice pins plus the slice's own worst) at most 2.4% at
peak (plan 6) and under 3% at 1.25 x peak (Exit); the top's own cells under 3% at 1.25 x peak. The
slice analysed is the slice instance that drew the most at peak; the sum of the two worst is an
upper bound.

Limits of the check: power is set with `set_pdnsim_inst_power` and no Liberty is read, since psm
adds a set power to the timer's own (a slice given 1e-15 W an instance still read 8.28 mV). A
hardened slice at the top draws its cells' and SRAMs' sum, spread by psm over its supply pins.
Static drop only; current density is not judged (ASAP7 has no limits).

### 2.4 Figures per level (`figures.tcl`, `run_figures.sh`)

Reads each level's database; the slice also at 2_floorplan (the RTL-freeze netlist on the slice's
core). Figures and limits: SLVT share of cells at each level at most 32% (Exit); slice utilisation
(cells, taps and SRAMs over the core) at RTL freeze at least 54% (Exit, read as a lower bound; the
final stage's figure is printed too); the widest channel between neighbouring slices of a row at
most 12 um (Exit); the outline's aspect within 1.8 to 2.2 (requirements 7, "about 2:1", read as
within 10%); the spine. Clock skew per level comes from 2.1.

### 2.5 Scan chain flush (`scan/`, `run_scan.sh`)

Sign-off does not trace chains. `chains.py` reads the stitched netlists (top and slice, through
the hierarchy) and traces each `scan_in[k]` to its `scan_out`: scan flops (SI to QN or Q), lockup
latches (D to Q), buffers and inverters between them; it gives each chain's length and inversion,
and fails on a chain that breaks, forks, or leaves a flop off every chain. Where the flow wrote
`BLOCK/reports/scan_chains.txt` (flow/lib/scan.tcl), each of its chains must have the traced ports,
length, lockup latches, inversion and flop order (`compare_order.py`). `gen_flush_tb.py` writes a
bench: shift mode, `scan_clk` at 100 MHz, a 32-bit LFSR stream into every chain; after its length
each `scan_out` must give the stream back, inverted where the chain inverts, for at least 100 bits
a chain. Then a copy with one SI pin tied to 0 (`break_chain.py`): the trace must report the break
and the flush must fail, or the check ends with status 2. `SCAN_PORTS=a-b` traces only those chains
(before the top is stitched) and ends with status 2. `make checks-scan-example` runs the same on
the example of `make_example.py` (a part instantiated twice, root clock mux, clock gates, all Vt
flavours, a lockup latch, buffers and an inverter in chains).

### 2.6 Cell models for the gate-level runs (`sim/`)

Combinational cells: the kit's models, written once a flavour with the names' suffix changed (LVT
and SLVT have the RVT functions). Sequential cells: `seq_models.py`, behavioural, since in
Verilator the kit's table primitives update at once and a chain of kit flops did not shift.
Before each use, `seq_equiv.py` compares each with the kit's model under random inputs (32 cells)
and `chk_icg_tb.sv` checks the clock gate: an edge passes only when ENA or SE was high before it,
and ENA changing while CLK is high neither clips nor starts a pulse.

### 2.7 Bad inputs (`run_selftest.sh`, `judge_selftest.py`)

`make checks-selftest` runs eleven cases on a finished run, each of which must fail for its stated
reason: an export older than its database; the slices' SPEF missing; the top's SPEF read for the
slices; the top's database read as the slice's; a dump of another scope; a flop model that does not
invert; one instance's power left out of the IR input; a figures file without `complete 1`; the
judge's own 36 cases (`judge_selftest.py`: a good run of each check passes, each spoiled figure
fails with 1 or 2 as it must; among them skew over flip-flops 84.3 ps but over every register clock
pin 100.1 ps, which must fail, and the all-sinks figure missing, which must stop the judge); the
scan run's broken copy; the skew procedures on a small netlist (below).

`checks/skew/selftest.sh` (in `make checks-ci` and `make checks-selftest`; `make
checks-skew-selftest` alone) runs `checks/skew/selftest.tcl` in sta on `checks/skew/tiny.v`, kit
cells and the kit's SRAM Liberty: five flip-flops (two in a sub-instance, one behind a clock gate),
a DLLx1 lockup latch one buffer early and a fakeregfile_64x64 whose `wclk` comes four buffers late.
At SS and FF the spread over flip-flops (7.5 ps, 4.1 ps) and over `all_registers`' pins (41.2 ps,
20.1 ps) stays under a 60 ps limit and the spread over every register clock pin (219.7 ps,
107.4 ps) exceeds it; the procedures must give the larger figure, with the latch earliest and
`wclk` latest, and the latch's early arrival must equal `report_clock_latency`'s minimum. Two bad
inputs: `wclk` driven by a flop must be returned as unclocked; a fakeregfile_32x46 (a kind not
known) must stop the run with status 2. Four sta runs, about 1 s. Figures of commit 7a3edc8, sta
3.1.0, the kit's RVT Liberty at SS and FF, ideal wires; `checks-ci` 33 s in all with it.

### 2.8 scan_in in func mode (`scan_func/`, `run_scanfunc.sh`)

The proof behind the func-mode exception from `scan_in` (constraints/README.md 4.1). Statement:
with `scan_en` = 0 and `scan_mode` = 0 (the slice has only `scan_en`) and every `scan_in` bit
free, no register's next state, no latch, no SRAM input and no output depends on any `scan_in`
bit. `prove.py`, Yosys on the netlist with the kit cells' own functions:

1. `read_liberty` without `-lib` for every combinational, flop and latch cell of the kit (RVT,
   LVT, SLVT at TT; functions do not depend on the corner); the clock gates, whose statetable
   Yosys does not read, as own models written only once each cell's statetable and GCLK function
   are found equal to the modelled ones (a latch open while CLK is low takes ENA | SE; GCLK =
   CLK & latch; the same function as sim/seq_models.py); the staging SRAM as a black box, so that
   any of its inputs is a sink. A cell without a model stops the run.
2. A wrapper holds the ports and gives each `scan_in` bit a port of its own; flatten (the top
   with its eight slices), bit-level nets, undriven nets and x constants made free signals.
3. Constant propagation (no unused cell removed), then SAT sweeping of what is left of the
   `scan_in` cones (ABC on those cells only): SDFH's next state `(!D & !SE) | (!D & !SI) |
   (SE & !SI)` with SE = 0 keeps SI structurally after constant propagation, and ABC removes it.
   The combinational forward cone of the `scan_in` bits must then reach no register, latch, macro
   or output port, together and bit by bit.
4. A second Yosys run, beside the first, traces each bit as wired: on stitched netlists every bit
   must reach a register there (`--stitched`), or the proof is about ports that drive nothing.

`run_scanfunc.sh` runs it on the slice alone and on the top with the slices flat, then on two bad
inputs that must fail it, or the check ends with status 2: a copy of the slice's netlist with
`scan_in[0]` on input A of its first two-input gate (`spoil.py`), and, on stitched netlists, the
slice with `scan_en` left free. Targets (mk/checks.mk): `make checks-scanfunc` on the final
netlists `build/BLOCK/7_eco.v` (`CHECKS_SLICE_STAGE`, `CHECKS_TOP_STAGE`), not part of `make
checks` but a step of `make signoff`, which fails when it fails; `make checks-scanfunc-synth` on both levels' `1_synth.v` (not stitched: the scan_en-free
case does not apply, and no scan path is asked for) and `make checks-scanfunc-example` on the
example of scan/make_example.py, both in `make checks-ci`, in `build/checks/ci_scanfunc/` (so
checks-ci now needs both levels' 1_synth.v, which make builds, and takes about 3 minutes more).
Two Yosys runs at a time; each of the top's flat runs on 7_eco.v holds about 4.9 GB.

Runs (commit 781d474 with this check; 2026-12-23): final netlists, the slice's 7_eco.v of 04:51
and the top's of pass A (00:15), 315 s: slice and top prove (the top flat: 1,121,524 cells once the
kit functions are expanded; 120 cone cells swept, then 0 sinks; as wired all 40 bits reach their chain's first flop); the spoiled copy reaches 32
registers (`sub_data[118]_reg` first), `scan_en` free reaches the four first flops. Synthesised
netlists: both prove, 0 of 40 bits drive anything as wired, the spoiled copy fails; 166 s. Example:
both prove, both bad inputs fail; 8 s.

Limits: the proof is structural after constant propagation and SAT sweeping, so a dependence that
only reconverging logic cancels would fail it (a false alarm, never a false pass). ABC's sweeping
is trusted as equivalence-preserving. The proof is about the netlists it reads, not about the
flow that writes them.

## 3. Runs

Run R2 (`make checks`, then `make checks-selftest`): commit 025b3dd with checks/ and mk/checks.mk
not yet committed; databases `ssu_slice` 6_final (routed, extracted) and `ssu_top` 4_cts (placed,
clock tree, placement-estimate parasitics), both of 2026-12-22 17:23; `CHECKS_THREADS=4`; timing at
SS and FF, power at TT. The top is not routed: every top figure is provisional.

| check | figures (R2) | status | time | memory |
|---|---|---|---|---|
| export | slice 26,004 of 26,004 nets routed, extracted; top none routed, estimated | 0 | 34 s | 0.7 GB |
| figures | SLVT 1.81% slice, 5.69% top; widest channel 8.016 um; outline 488.700 x 257.580 um, aspect 1.897; slice utilisation 56.47% at 6_final; RTL-freeze figure not made (no slice 2_floorplan database in the run's folder) | 2 | 4 s | 0.3 GB |
| timing | setup WNS func SS -566.3 ps (scan_in[13] to u_slice_3, func budget 680 ps); hold WNS func -246.2 ps SS, -356.1 ps FF; shift setup +3,661.5 ps SS; chains' own hold in shift -71.0 ps SS, -182.3 ps FF; skew over the hierarchy 800.5 ps SS, 682.8 ps FF, set by the top's own flops (within a slice 67.9 ps, all slices' flops 218.0 ps, SS); no unclocked register | 1 | 8 min | 4.3 GB |
| power | BENCH PASS on the netlists; 100% of pins from the dump; standard cells 78.014 mW at peak (271-831 ns), 2.511 mW idle (1,023-1,523 ns); idle/peak 3.22%; SRAMs 32 x 2 mW | 0 | 16 min (build 11 min) | 5.9 GB |
| ir | top at slice pins + slice: VDD 1.530% at peak, 1.913% at 1.25 x; VSS 1.138%, 1.422%; top's own worst 1.480% VDD at 1.25 x | 0 | 5 min | 2.8 GB |
| scan | 40 of 40 chains, 29,758 flops, 491 to 808 flops a chain; slice report matches, top report not written at 4_cts; flush passes; trace and flush fail on the broken copy | 0 | 4 min | 2.4 GB |
| selftest | 10 of 10 bad inputs fail for their stated reason | 0 | 5 min | 4.0 GB |
| ci | 31 judge cases; 32 cell models; example flush and its broken copy | 0 | 25 s | 0.3 GB |

`make checks` took 35 min in all; no run used more than 4 threads or 5.9 GB.

## 4. Known limits

- Gate-level power is zero-delay (no glitches), as sign-off's.
- Until the routed top exists the checks run on a placed top with estimated parasitics; its flat
  timing and skew then show the top's unrepaired clock tree, not the design's sign-off state.
- The RTL-freeze utilisation needs the slice's 2_floorplan database beside the final one.
- The top's SDC sets its port budgets from the mean clock arrival of the registers it sees; in the
  flat run these include the slices' flops, so the I/O budgets differ a little from sign-off's.
- The export extracts its own parasitics with the kit's rules; the flow's `STAGE.spef` is read only
  by the flat timing, through `TOP_SPEF` and `SLICE_SPEF`.

## 5. The placed slice in continuous integration (`placed/`)

`make test` builds the slice to 3_place by the flow's own rules (1_synth, 2_floorplan, 3_place:
global placement, chain stitching, port buffers, repair, legalisation; about 1 minute at 8
threads, so the stage runs whole) and runs sign-off's early check on `3_place.odb`
(`build/ci/slice_early_placed`); the top's early check stays on its synthesised netlist, since CI
builds no slice views. Then `checks/placed/run.sh` (`make check-placed`, `build/ci/placed/`) holds
the placed slice and the flow's settings to the targets below, and stops on what the flow does not
stop on itself. Four OpenROAD sessions: the floorplan database; the placed database; the SDC in
func; the SDC in shift (30 s in all). Settings are read as text from flow/ssu_slice/setup.tcl,
flow/ssu_top/setup.tcl and flow/ssu_slice/floorplan.tcl, limits from signoff/ssu_*.limits.toml;
figures from the databases, so a new outline is followed. Status 0, 1, 2 as for the other checks.

| check | target | source |
|---|---|---|
| die_area | die area at floorplan 7,480 to 7,660 um2 | locked limits, [[goal]] die_area_um2 |
| utilisation | cells, taps and SRAMs over the core at floorplan, 53.6% to 54.9% | locked limits' outline note; Exit (54% at RTL freeze) |
| util_setting | floorplan.tcl `slice_util` 0.54 | Exit |
| halo_rows, halo_cells | no row at floorplan and no placed cell within 2 um of an SRAM | flow/lib/floorplan.tcl, `ssu_tapcells` halo |
| macros_legal | four SRAMs, fixed, inside the core, no overlap, an orientation the LEF's symmetry allows | the flow's stop on an illegal macro |
| macro_orientation | the two westmost MY, the two eastmost R0; each SRAM's signal pins (mean x) on its side facing the slice centre | plan 5; floorplan.tcl |
| sram_channels | gap within each pair at least `slice_sram_channel` (12 um) | floorplan.tcl |
| pin_sides | `lane_*` on the south (lane) edge between the inner SRAMs; every other port on the north (spine-facing) edge; no port without a pin | specification 13.2; floorplan.tcl |
| layers | `ssu_max_layer` M6 (slice), M7 (top), equal to each level's limits `top_layer`; no slice pin above M6, no strap above `top_supply_layer` M7, no routing at placement | requirements 7 |
| scan_settings | `ssu_scan_chains` 4 (slice), 8 (top); `ssu_scan_max_len` at most 1,000 | specification 12.1 |
| scan_chains | traced in the database, not by the stitching code: from each `scan_in[k]` through SI to QN, lockup latches D to Q, buffers and inverters, to `scan_out[k]`; four chains; every scan flop on exactly one; at most 1,000 flops each; none ends on a `ssu_scan_no_last` flop | specification 12.1; flow/lib/scan.tcl |
| supplies | every supply pin of every instance on a supply net of its kind; each supply net with a port; `check_power_grid` on VDD and VSS | the flow's stop on an unconnected supply |
| cells_legal | `check_placement` finds nothing | the placer's own check |
| sdc_objects_func, sdc_objects_shift | `read_sdc` of constraints/ssu_slice.sdc on the placed netlist gives no warning or error (an object not found, no valid objects) | the flow's stop on a constraint that matches nothing |
| endpoints_func | `check_timing`: no unconstrained endpoint, no register without a clock | the flow's stop on an unconstrained endpoint |

`make check-placed-selftest` (`checks/placed/selftest.sh`, `build/ci/placed_selftest/`) feeds nine
spoiled copies (`spoil.tcl`; SDC copies by sed), each of which must end with status 1 and its own
check's FAIL line: the die 10 um wider (die_area); the top 30 rows cut off the core (utilisation);
the westmost SRAM turned R0 (macro_orientation); the second SRAM moved onto the first
(macros_legal); `lane_data[5]` moved to the north edge (pin_sides); one flop taken off its chain
(scan_chains); the westmost SRAM's VDD pin unconnected (supplies); an exception on a pin that does
not exist (sdc_objects_func); the spine outputs' delays left out (endpoints_func, 578 endpoints).
About 90 s.

Runs, CI dry runs on clean clones of commit e3fa1f0 with checks/placed/, mk/ci.mk and tb/fourstate/
not yet committed, THREADS=4, sign-off -j 2 (build/ci/placed/summary.txt of each):

| outline | die | utilisation at floorplan | other checks | status |
|---|---|---|---|---|
| e3fa1f0 (`slice_growth` 1.055) | 100.656 x 77.760 um, 7,827.0 um2: miss | 52.41%: miss | pass | 1 |
| `slice_growth` 1.013 (the resized outline) | 99.036 x 76.680 um, 7,594.1 um2 | 54.05% | pass: chains 736, 736, 736, 744 flops (one lockup latch), 2,952 scan flops; 70 lane pins south, 705 north; SRAM pair gaps 12.000 um; 0 cells within 2 um of an SRAM; 0 unconstrained endpoints (func) | 0 |

Check 23 s, self-test 84 s (9 of 9 bad inputs fail), 0.5 GB at most (a session).

Limits: in shift mode unconstrained endpoints are not judged here (OpenSTA passes no edge through
a kit clock gate whose SE is held at 1, section 2.1); sign-off's early run judges both modes. The
top is not placed in CI: its layer and chain settings are read from its setup and limits only. The
utilisation band is the locked limits' note, not a locked key. The chain trace follows buffers and
inverters only, as the flow stitches. The SDC check fails on any warning that `read_sdc` gives.
