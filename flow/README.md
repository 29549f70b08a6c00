# Astilbe-SSU: physical flow

The project's own Tcl flow (requirements 4), driven by the root Makefile. Yosys synthesises, OpenROAD does the rest, KLayout streams the GDS; the ASAP7 kit is read where it lies ($FLOW_HOME/platforms/asap7).

## 1. Stages and databases

| stage | tool, script | output (build/BLOCK/) |
|---|---|---|
| synthesis | Yosys, `lib/synth.tcl` (read_slang, RVT+LVT mapping, `lib/abc_speed.script`) | `1_synth.v` |
| floorplan | OpenROAD, `stages/floorplan.tcl`: outline, macros, taps, pins, regions (top), scan swap, grid | `2_floorplan.odb` |
| placement | OpenROAD, `stages/place.tcl`: global placement, scan chains stitched by location, port buffers, repair, legalisation | `3_place.odb`, `reports/3_place.scan_chains.txt` |
| clock tree | OpenROAD, `stages/cts.tcl` with the block's `clock.tcl`; the SDC again with the tree built; repair at SS and FF | `4_cts.odb` |
| route | OpenROAD, `stages/route.tcl`: global route (stops on overflow), repair on global-route parasitics, antenna check, detailed route | `5_route.odb`, `reports/5_route.drc.rpt` |
| final | OpenROAD, `stages/final.tcl`: fill, supplies, extraction (the platform's rules), final reports, chain trace | `6_final.odb`, `.sdc`, `.def`, `.v`, `.spef`, `reports/scan_chains.txt` |
| ECO | OpenROAD, `stages/eco.tcl` on `6_final.odb` and `6_final.spef`: own Vt swaps for setup, hold buffers where hold misses, their nets routed again, fill; then `stages/eco_retime.tcl` on its output where nets were routed again: Vt swaps for setup and slew with a hold floor (procedures in `stages/eco_lib.tcl`) | `7_eco.odb`, `.sdc`, `.def`, `.v`, `.spef` (the final database) |
| GDS | KLayout (Python), `tools/def2gds.py` on `7_eco.def` | `7_eco.gds` |
| views (slice) | OpenROAD, `stages/views.tcl` on `7_eco.odb` (extracted), one session a corner (`SLICE_VIEW_STAGE`) | `abstract/ssu_slice.lef`, `ssu_slice_{SS,TT,FF}.lib` |
| pictures | OpenROAD GUI headless, `stages/pictures.tcl` | `pictures/*.png`, congestion figures |

Make targets: `make slice-final` (the slice to `7_eco.odb`, `7_eco.gds` and its pictures), `make slice-views`, `make top-final` (the top, which reads the routed slice's views and its final GDS), `make slice-eco` / `make top-eco` (to the ECO stage only), and per stage `slice-place`, `slice-cts`, `slice-route`, `top-place`, `top-cts`, `top-route`.

Each stage depends on a stamp (build/BLOCK/stamps/STAGE) holding the md5 of its inputs' content (`tools/stamp.py`), rewritten only when that changes: touching a file redoes nothing, changing it redoes the stages after it. OpenROAD's thread count is make's `THREADS` (default 8), part of each stamp. The RTL file list is the design description's (designs/BLOCK.json). Stages before routing don't depend on `lib/route.tcl`.

Every stage writes `reports/STAGE.summary.txt` (one figure a line): setup WNS/TNS at SS, hold WNS/TNS at SS and FF (both corners loaded from 4_cts on), parasitics used, mean clock latency per corner (`mean_clock_arrival`), the register clock pins' latency (min, max, mean, skew: `reports/STAGE.clock_sinks.rpt` lists each pin), cell counts (without taps and fill), Vt mix, utilisation, and from 5_route the router's DRC markers. Timing reports are in the flow's mode (func) with scan_en free (section 4.1); 6_final's are in the committed SDC as sign-off reads it.

## 2. Files

- `lib/`: short procedures shared by both levels: `kit.tcl` (kit files, don't-use list), `libs.tcl` (libraries, design, SDC, RC, scan_en in the flow), `floorplan.tcl`, `pdn.tcl` (the one grid, bump straps and sign-off source points), `scan.tcl` (DFFHQN to SDFH swap; chain stitching and trace), `clock.tcl` (macro clock pins around CTS, clock-pin latency report), `place.tcl` (placement, repair after the tree), `route.tcl` (routing, fill, ECO helpers), `report.tcl`, `picture.tcl`, `abstract.tcl`, `synth.tcl` and `lint.tcl` (Yosys).
- `ssu_slice/`, `ssu_top/`: `setup.tcl` (plain variables, read by Yosys and OpenROAD; scan chain settings), `floorplan.tcl` (outline, macros, pins, the top's regions and root clock cells, the block's part of the grid), `clock.tcl` (tree settings, hold margin), `eco.tcl` (placement density, repair settings, the ECO round).
- `stages/`: one script a stage.
- `tools/`: the content stamp, the design-file reader, the GDS writer.

## 3. Outputs for sign-off

- build/BLOCK/1_synth.v, 7_eco.odb, 7_eco.gds: sign-off's `[files]`.
- build/ssu_slice/abstract/: the slice's abstract LEF and Liberty views (SS, TT, FF) for the top, written from the routed slice with extracted parasitics and an SDC without set_driving_cell (constraints SDC_NO_DRIVER), one corner a session, the three corners side by side. write_timing_model leaves the SDC's derates out of its setup and hold constraints, so `lib/abstract.tcl` measures each constraint again (each input at 0 ps against the clock, no uncertainty), with the derates and without, hold with a 40 ps clock slew at the clock pin, and writes the larger of the derated measurement and the model moved by the derates; a plain measurement over 15 ps from the model stops the stage (record 049). The top's hand-off views are written the same way.
- build/BLOCK/reports/scan_chains.txt: every chain traced from the final database, 7_eco.odb (chain, ports, each element in shift order with its scan-in and scan-out pins, clock domain and polarity), for the project's chain flush test.
- build/ssu_top/power_sources.toml: `[power] sources.VDD/VSS`, written by the grid script; `make power-sources` copies it to flow/ssu_top/power_sources.toml.
- build/views/fakeregfile_64x64.lib: the SRAM power view (views/, design review DR-13): the kit's timing arcs, no internal power and no leakage (requirements 8 count 2 mW a SRAM in all); `make check-views` proves the arcs and fails a copy with a changed arc or with the kit's leakage. build/views/fakeregfile_64x64_SS.lib and _FF.lib: the slow and fast views, the typical one scaled by the kit's own flip-flop ratios (views/make_sram_corner_view.py; specification 5.7), with the factors in build/views/sram_corner_factors.txt; `make check-views` derives the factors again and fails a copy with an unscaled value. Flow, checks and sign-off read the view of the corner they time.

## 4. Methods

4.1 Scan (specification 12). After global placement `ssu_scan_stitch` wires every SDFH into chains by location: a flop's domain is the outermost clock gate on its clock path; domains take chains in proportion to their flops (at most `ssu_scan_max_len`, 1,000); a domain under a quarter of a mean chain heads the nearest chain behind a lockup latch (DLLx1_ASAP7_75t_R, transparent low, on the launching flop's clock); each domain's flops split into strips along its longer side, walked in 5.4 um bands; each chain ends at the end nearer its scan_out port; where that end still lies over `ssu_scan_tail_um` from the port (the top: 200 um), the chain ends instead on the flop of its own domain nearest the port, taken from whichever chain holds it (the top's six east-end chains then end about 130 um from their west-edge ports instead of 510-540 um, record 047); and never on a flop in `ssu_scan_no_last` (the reset pipeline's first stages). SDFH has QN only, so each flop inverts. The flow times the SI paths on the functional clock (scan_en free of case analysis, paths from scan_en false) so that hold repair covers shift; sign-off reads the committed SDC.

4.2 Clock trees (plan 8, DR-14; specification 10.9). Slice (`ssu_slice/clock.tcl`): clock gates with more than 8 loads upsized to ICGx4; the staging SRAMs' clock pins held off the tree during CTS and then driven by a BUFx12 of their own, a sibling of the nearest leaf buffer behind the same gate; the tree built below the root ICG by the builder (BUFx16f root, BUFx8-BUFx16f, clusters of at most 30 sinks within 60 um), the ungated flops balanced to it; clock wires estimated on M5. Top (`ssu_top/clock.tcl`, every object found by query): the root mux (INVx2 + AO22x2) and a BUFx12 fixed beside the clk pin (floorplan); a trunk of BUFx16f repeaters at most 80 um apart on the spine's centre line to C, midway between the first and last column's slice clk pins, and on to E, the centre of the east end's sinks; the slice tree from C (C, the midpoints of columns 0-1 and 2-3, a tap a column, two slice pins a tap); every other sink on the nearest trunk node, gated loads behind a copy of the root gate there (ICGx4; clones with the same enable and test enable), ungated loads behind a buffer, each subtree rooted at its sinks' centre and grown by the builder (`-clk_nets`); a builder buffer whose loads see more than 45 ps of slew at SS gets a twin on its input net that takes the loads on one side, each at the middle of its loads, in up to three rounds (figures `clock_buffers_split`, `clock_split_left`; sign-off's clock check allows 60 ps at TT); then the balance: at SS on placement parasitics, chains of BUFx12 ahead of each subtree and of the slice tree bring the middle of each group's arrivals, and the slices' pins plus the middle of the slice view's clock tree path, to the latest of them, in up to four rounds (figures `clock_balance_target_ps`, `clock_delay_buffers`). After the tree the SDC is read again with `::clock_tree_built` 1, then repair: slew and capacitance with 20% margins, setup at SS (margin 20 ps), hold at SS and FF (margin: slice 18 ps, top 25 ps), slew and capacitance again.

4.3 Top regions (plan 5, specification 13.1). Inclusive regions guide global placement and are dropped before legalisation: the east end takes the east-end units' flops (addr_q, merge_plan, steer's port registers, merge_data, lw_out, the credit counter) and the logic of their fan-in cones; each column's region in the spine takes the fan-in cones of its port registers (the column select). Logic shared with the west end's flops stays free.

4.4 Routing. Slices M2-M6, top M2-M7 for signals (requirements 7; the kit's pins are on M1), clocks from M4; M8-M9 carry the grid only. ASAP7's technology LEF has no antenna rules: check_antennas runs and finds nothing to repair. Fill: FILLER cells of each Vt flavour (a filler takes its neighbours' implant). The database and DEF are written before extraction, which drops the router's patches.

4.5 GDS. `tools/def2gds.py` reads the DEF with the platform's KLayout technology and layer map and the LEF files by absolute path, fills the cells from the kit's cell GDS, merges the slice's GDS into the top (its inner cells prefixed), and leaves the staging SRAM empty (the kit ships no layout for it); any other empty cell fails the stream.

4.6 ECO (stage 7_eco, `stages/eco.tcl`). Reads 6_final.odb and the stage's own extraction (6_final.spef); removes the fill. A block with a clock ECO file (`BLOCK/eco_clock.tcl`, the top only) runs it first: the clock window of specification 10.9 g, every sink's latency read midway between early and late at SS and FF as the flat check reads it (the slices as pin plus view plus the offsets the flat check read), and a pad buffer ahead of the driver of each top leaf with a sink more than 88 ps before the latest sink (figures `clock_window_before_ps`, `clock_window_after_ps`, `clock_window_leaves`, `clock_window_buffers`, `clock_window_left`); its cells and nets join the repairs' and are placed and routed with them. Capacitance first: while the worst pin of the full capacitance report (the tool's violator list and count showed none where that report showed a pin over; runs/ record 045) is over its limit, a BUFx4f R at the driver takes the net's loads (figure `cap_buffers`); a pin is buffered once, since the read SPEF keeps its old wire until the second pass extracts again, which reads the worst pin anew (figure `retime_cap_slack_ff`). Setup: our own Vt swaps, one flavour faster (R to L, L to SL) on the cell with the largest stage delay of the worst path, else on its capturing flop, until the worst slack at SS is 5 ps (the top: 20 ps, `ssu_top/eco.tcl`) or no cell on the 50 worst paths can be swapped; the stage reads the SDC after the SPEF, as sign-off does, and the SPEF again after the SDC (a load set after the SPEF is timed wrongly until it is read again, signoff help timing), so the port budgets' reference register (nearest the mean clock arrival) is sign-off's (read before, it was 14 ps off on a top output in pass C; runs/ records 031, 043); the flavours share footprint and pins, so no wire changes. Where the swaps leave a capture flop under the margin (the top only; `ssu_eco_skew_cell` in `stages/eco_lib.tcl`), useful skew: up to two BUFx2 R in series on that flop's clock pin alone, each kept only if the paths from the flop keep the margin and its data pin and its scan input keep the block's hold margin at SS and FF; a scan input that alone falls short gets up to two buffers of the same cell on its own net, which lengthen only the shift path from the chain's previous flop (figures `clock_delay_cells`, `si_delay_cells`; record 045: `uop_ready_reg`, a port path's capture flop on an early west-end leaf, 143 ps before the port budgets' reference register, whose scan input lost the 41 ps of skew, to +0.1 ps at FF, while the procedure judged the data pin alone; record 046: one buffer on its scan input for each clock buffer, SI hold 30.2 and 29.4 ps by the procedure's reading). The resizer is not used for setup on the routed database: it stopped with signal 11 in the global router's callbacks, and after a fresh global route with RSZ-0074. Slew: a driver of a pin over its slew limit less 16 ps (`ssu_eco_slew_margin_ps`; the top's worst pin had ended 0.5 ps under 320 ps, record 049 h) gets its faster flavour, for up to three rounds (figures `slew_swaps`, `slew_misses_left`). Hold: only the endpoints below 0 ps at SS or FF, each given up to six BUFx2 R in series on the endpoint pin alone until it reaches the block's hold margin (the top: 25 ps), each kept while the pin's setup stays at 0 ps or more (figures `hold_cells`, `hold_left`); then, on the top, a second hold fix judges the input ports as shift mode does: shift mode times port paths into the slices 24-29 ps worse than func mode, in which the flow repairs, so during it the ports' min input delay is 35 ps lower and endpoints under 0 ps are buffered to 8 ps (`ssu_eco_port_hold`, figures `port_hold_cells`, `ssu_port_hold_left`; record 049 e, l); endpoints between 0 ps and the margin stay as routed (the resizer's hold repair, used before, took every endpoint under the margin once one missed: 403 buffers for two misses in the release run of 7aeae70, whose detailed route then ended at 666 markers, record 047); new cells placed with every earlier cell LOCKED and one site of padding; where any net's pins changed, only those nets lose their wires, with every net whose wire ends exactly on a worker edge of the router's first passes inside a standard cell's pin that crosses that edge (`ssu_eco_edge_nets`, figure `edge_nets`: in an incremental route those passes take every routed net in at its pins, and at such a pin the wire's end puts the pin in the worker on one side while its access points lie on the other, which stops the router with DRT-1231; three pins on the top's 6_final, among them the stops of records 047 a and 048 a; record 050); the global route gives them guides and keeps every other net's (figure `guides_changed_elsewhere`); each detailed route runs in an OpenROAD process of its own (`stages/eco_route.tcl`), since the router keeps its design, markers included, between runs of one process (a run again there began at the stopped run's 257 markers, record 048 a); it keeps its DRC report after each pass (`7_eco.drc.rpt-N.rpt`) and the markers after each pass are a figure (`route_markers_run_N`); a DRT-1231 stop names a pin, every net of its instance loses its wires too and a new process routes again, up to three runs (figure `access_retry_nets`); a run that ends without a result stops the stage; where no run ends at 0 markers, the whole block is routed again from a new global route, the last fallback (figure `whole_block_route` 1; 1 h 49 min and 31.3 GB on the top, record 048 d). The closing steps (fill, the final files, reports) then run in a process of their own on the routed database (`logs/7_eco.finish.log`); their timing report, as 6_final's, reads the new extraction, then the SDC, then the SPEF again, as sign-off reads them (`ssu_report_timing_extracted`; read the other way, 7_eco's closing report gave -18.5 ps where its second pass gave +20.1 ps, record 050). On the release run's top (record 050): 7 nets routed again, 0 markers in five passes, 43 min and 27.2 GB in the router's process. Fill again; writes 7_eco. Second pass (`stages/eco_retime.tcl`), only where the first routed nets again: it reads 7_eco.odb with the first pass's 7_eco.spef (extraction drops the router's patches, so it never runs before a database is written), the SDC after the SPEF, removes the fill, and repeats the Vt swaps for setup (same margin) and for slew, each swap undone if it takes the worst hold at SS or FF below 5 ps or below where it stood (figures `retime_*`); with swaps it fills again, writes 7_eco again, cuts the first pass's closing figures from the summary and reports on a new extraction. The release run's top needed it: 335 hold cells and 2,705 rerouted nets took setup from +19.9 ps by the ECO's reading to -10.4 ps at sign-off, with two slew pins over (runs/ record 042).

## 5. Hand-off and the whole sign-off

5.1 `make handoff` (`mk/handoff.mk`) writes, from each level's final database (7_eco), build/handoff/ssu_slice/ and build/handoff/ssu_top/ (BLOCK the level), with `README.md` (files, sources, the run) and `MD5SUMS`:

| file | content, source |
|---|---|
| `BLOCK.gds` | copy of `7_eco.gds` (the top's holds the slice's layout) |
| `BLOCK.lef` | abstract LEF; slice: `make slice-views`; top: `stages/handoff.tcl` |
| `BLOCK_SS.lib`, `_TT.lib`, `_FF.lib` | Liberty timing model, func mode, SDC without set_driving_cell, one OpenROAD session a corner (signoff help levels); slice: `make slice-views`; top: `stages/handoff.tcl`, with the slice's view of the same corner and the top's `7_eco.spef` read before the SDC |
| `BLOCK.v` | copy of `7_eco.v` (no taps, no fill) |
| `BLOCK.spef` | copy of `7_eco.spef`. The kit has one set of extraction rules (the platform's `rcx_patterns.rules`), so one SPEF a level serves SS, TT and FF: there is no SPEF per corner |
| `BLOCK_func.sdc`, `BLOCK_shift.sdc` | the committed SDC of the mode, read by OpenROAD on the final database with its SPEF at SS, TT and FF, written back with the mode's case analysis (`stages/handoff.tcl`) |

The slice's LEF and Liberty are the views the top was built on; the rule stops unless `SLICE_VIEW_STAGE` is 7_eco. Each level's files depend on a content stamp (build/handoff/stamps/BLOCK): the level's 7_eco files, the slice's views, the script, the SDC, the kit. `HANDOFF_THREADS` (2) is OpenROAD's thread count.

5.2 Check (end of `make handoff`; `make handoff-check HANDOFF_CHECK_DIR=...` alone): every file above there and not empty; each Liberty names the library BLOCK_CORNER and the one cell BLOCK, with the nominal voltage and temperature of the kit's Liberty at that corner; each SDC creates its mode's clock (func `clk`, shift `scan_clk`) and holds `scan_en` (top: and `scan_mode`) at the mode's value. `make check-handoff` runs it on the hand-off and on three spoiled copies, which it must fail: the top's SS view under the FF library name, an empty slice SPEF, the func SDC as the top's shift SDC.

5.3 First run: pass A's 7_eco databases and the slice's views of 6_final that its top was built on (records 015 and 017, runs/), copied to a scratch build folder; the hand-off rules and script on commit e3fa1f0; 2 threads. 10 min in all; a top view session 1.1-1.6 min (SS, with the LEF: 3.1 GB peak), a top SDC session (three corners) 2.0-2.4 min, a slice SDC session 0.8 min. The slice's hand-off SDC (func) timed its final database as the committed SDC does: setup WNS 2.97 ps at SS, 135.63 ps at FF; hold WNS 34.07 ps at SS, 10.19 ps at FF. The top's views: 500.688 x 267.840 um, 1,436 pins; clock to `lw_valid` at the first load index 1,303.8 ps at SS, 923.4 ps at TT, 700.0 ps at FF.

5.4 `make signoff` (`mk/signoff.mk`) from a clean checkout runs, each as a make of its own and every one whatever the status of those before: `slice-final`, `slice-views`, `top-final` (every level to GDS, ECO stages included); `signoff run signoff/ssu_slice.toml -j 6 --record` into build/signoff/ssu_slice (the run the top's levels check reads), then the slice's release bars, `--release`, into build/signoff/ssu_slice_release, then the top's release bars, `-j 8 --release`, into build/signoff/ssu_top (sign-off refuses `--record` beside `--release`; a release compares its figures with the committed record, which `make signoff-run-top` writes in a run of its own); `make checks`; `make fourstate` (the four-state simulation, by its target's name); `make checks-scanfunc` (the `scan_in` proof on both final netlists); `make handoff`. It prints a table of each step's status and time (also build/signoff/make_signoff/summary.txt, each step's log beside it) with each sign-off verdict, and fails if any step failed. After a failed build step the sign-off runs judge older databases: they still run, but without `--record`, so runs/signoff.csv keeps figures of complete builds only. B must be build: the sign-off configurations name build/.
