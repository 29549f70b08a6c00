# Astilbe-SSU: timing constraints

Two files, one a level, each for both modes: `ssu_top.sdc` and `ssu_slice.sdc`. Units are the ASAP7 libraries': ps and fF.

## 1. Modes

| mode | clock | period | case analysis | selected by |
|---|---|---|---|---|
| `func` | `clk` on port `clk` | 1,250 ps (requirements 5) | top: `scan_mode` = 0, `scan_en` = 0; slice: `scan_en` = 0 | `SIGNOFF_MODE` = func (default, and the flow's) |
| `shift` | `scan_clk` on port `scan_clk` (top), on port `clk` (slice: the top's root mux feeds it) | 10,000 ps (requirements 5) | top: `scan_mode` = 1, `scan_en` = 1; slice: `scan_en` = 1 | `SIGNOFF_MODE` = shift |

`SIGNOFF_MODE` is read as a Tcl variable, else from the environment. Each mode defines one clock, so no clock groups are needed.

Both modes: uncertainty 35 ps setup and 8 ps hold (Exit); derates of 5% early and late on cell and net delays (Exit); `set_driving_cell BUFx2_ASAP7_75t_R` and `set_load 10` on every port (the top's locked limits); at the slice, the staging SRAM `fakeregfile_64x64` timed by its SS and FF views, scaled from its TT view by the kit's own ratios (specification 5.7; design review DR-13 keeps its TT arcs). Port delays count from the mean clock arrival at the registers: the SDC sources `/opt/signoff/sdc.tcl` after clocks, case analysis and loads, and gives every delay `[at_mean_arrival CLOCK]` (before the tree `-clock CLOCK`, after it a reference pin). The flow reads the SDC again after the tree is built, with `::clock_tree_built` set.

`SDC_NO_DRIVER` = 1 leaves out `set_driving_cell`: the slice's timing views are written from that form, since `write_timing_model` would count the clock port's driver into every arc (about 25 ps on ASAP7).

## 2. Top budgets (locked: the top's limits; requirements 6; specification 2.3)

Outside the block, from the mean clock arrival, `-min` 0 everywhere:

| ports | func `-max` | shift `-max` |
|---|---|---|
| `lane_valid`, `lane_data`, `lane_tag` in; `lane_ready` out | 500 ps | 4,000 ps (40% of 10 ns) |
| `uop_valid`, `uop_data` in; `uop_ready` out | 680 ps | 4,000 ps |
| `lw_credit` in; `lw_*`, `st_*` out | 560 ps | 4,000 ps |
| `rst_n`, `scan_mode`, `scan_en`, `scan_in` in; `scan_out` out | 680 ps | 4,000 ps |

The clock ports carry no delay in their own mode. In shift mode `clk` is an ordinary input behind the root mux's closed leg and gets the shift budget like the other inputs.

## 3. Slice budgets (the project's own)

Every slice port but `clk` lands on a flop or leaves from one (specification 6.1). Inside the slice a crossing path is therefore one flop's clock-to-output (about 90 ps at SS for SDFHx1, derated) or setup time (about 30 ps), the slice's port buffer and a short wire to or from the pin: about 150-250 ps. The rest of the 1,250 ps cycle goes to the top, where the long wires are:

| ports | outside the slice, func `-max` | left inside (1,250 - 35 - outside) | the top's part |
|---|---|---|---|
| `ctl_*`, `rst_n`, `scan_en`, `scan_in` in; `sub_*`, `bist_*` out | 900 ps | 315 ps | the spine: `ctl_grant` from `merge_plan` at the east end, and `sub_*` to the column port registers there, run up to about 420 um (floorplan: slice 0 to the east end), about 650-750 ps at SS with repeaters and the column select |
| `lane_*` (lane valid, data, tag in; `lane_ready` out) | 600 ps | 615 ps | the top's 500 ps lane budget (section 2) plus about 100 ps for its port buffer and the edge wire between the die edge and the slice's lane edge (6 um of rows, specification 13.1) |
| `scan_out` out | 1,040 ps | 175 ps | the top's 680 ps functional budget for `scan_out` (section 2) plus 360 ps: 293 ps across the top from `u_slice_7`'s pin to `scan_out[28]` at the west edge, and the flat reading, which counts the budget from the mean over every flop of the hierarchy (records 037, 039). The chain's last flop ends next to the pin (flow/lib/scan.tcl) |

Shift mode: 40% of 10 ns outside, every port, as at the top. Hold: `-min` 0 at both levels. The slice's flow repairs hold on the lane inputs with 30 ps more than elsewhere (flow/ssu_slice/clock.tcl): the flat reading of those paths at the top is about 31 ps worse than the slice's own (record 037: `lane_data[262]` to `u_slice_4`, -13.2 ps in shift mode at FF), since an input delay counted from a register's clock pin gets no reconvergence credit for the clock trunk that the port's reference register and the slice share. The SDC keeps 0 ps.

These figures are the sign-off configuration's port limits for the slice. The first placed top used less than its share on each crossing (record 001). The split stands until the top is routed; a slice port path in the top that needs more than its share moves it, and this table with it.

## 4. Exceptions

Case analysis, each with its comment right above it: `scan_mode` (top) and `scan_en` (both levels) per mode. One false path, section 4.1. No multicycle paths, disabled arcs or clock groups. The project's rule: a false or multicycle path within one clock has a proof or a bench assertion, and its comment names it; sign-off's `exceptions` check asks for a written reason (a comment of three words or more right above or after the exception, or `-comment`), a path that it matches, and no blanket.

4.1 `set_false_path -setup -from` the `scan_in` ports, `func` mode only, in the top's SDC. Case analysis holds `scan_en` at 0, but the scan flops' SI timing arcs are timed all the same, and flat timing read its worst functional setup path there (record 019). The exception rests on a proof: `checks/scan_func/prove.py` (`make checks-scanfunc`; checks/README.md 2.8) shows on the netlists, with the kit cells' own functions, that with `scan_en` = 0, `scan_mode` = 0 and `scan_in` free no register's next state, no latch, no SRAM input and no output depends on any `scan_in` bit. The comment above the exception and its `-comment` name the proof and its make target.

- Setup only: the hold check from `scan_in` stays (sign-off: a clocked port keeps its hold check), so the flow, which reads the `func` SDC, still repairs hold there.
- Only the `scan_in` ports that drive a pin get it. The synthesised netlists are not stitched (the slice's `scan_in` drives nothing, the top's `scan_in[31:0]` only the slices' pins), and an exception that matches no path fails sign-off's `exceptions` check.
- The slice's SDC does not hold it: its own `scan_in` paths meet setup without it, and the views written from an SDC with it keep only the hold arc at `scan_in[3:0]` (record 019), which would leave the top's shift-mode run with no setup check into the slices' `scan_in` pins.
- Flat timing (checks/flat_timing.tcl) reads `constraints/ssu_top.sdc`, so the flat figure follows the exception; hold is unchanged (record 019).
- Runs: sign-off's early `sdc`, `constrained` and `exceptions` checks pass with the exception at both levels; the proof holds on both levels' synthesised and final netlists and fails on a spoiled netlist and on the slice with `scan_en` left free (record 019).

## 5. Known limits

- The slice's Liberty views are written in `func` mode (with `scan_en` held at 0). The top's shift-mode timing through a slice's scan ports is judged from them only once the chains are stitched; flat timing in shift mode (checks/README.md 2.1) times those paths through the slice netlists.
- The exception of 4.1 holds for the netlists the proof ran on. `make checks-scanfunc` runs it on both levels' final netlists (7_eco) and is a step of `make signoff`, whose run fails when the proof fails or cannot run; CI runs it on the synthesised netlists, which are not stitched, so there it cannot fail on a stitching fault.
- The staging SRAM's Liberty has TT only. Its SS and FF views are the TT view scaled by the kit's own TT-to-corner ratio (specification 5.7: delays x 1.659 at SS and x 0.650 at FF, setup and hold x 1.659 at SS and x 1 at FF); the SDCs give it the 5% OCV of every cell. At the top the SRAMs are inside the slices' views, whose arcs carry their corner's view.
