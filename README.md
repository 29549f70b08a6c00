# Astilbe-SSU

The segment store sequencer of a long-vector server core, in ASAP7 at 800 MHz: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and issued as line writes against store-queue credits. Eight identical hardened slice partitions `ssu_slice` (one lane each, four 64 x 64 two-port staging SRAMs) under the top `ssu_top`, MERGE_PORTS = 4.

<img src="doc/pictures/ssu_top_7_eco.png" width="480" alt="ssu_top routed, closure build of commit 046a791">

*The routed top, closure build of the flow of commit 046a791 (7_eco, record 044): slices 0-3 south, 4-7 north (mirrored), the spine between them, the east end on the right.*

Documents (`doc/`, reStructuredText): the specification (`specification.rst`), the interface (`interface.rst`), the integration guide (`integration.rst`), the review table (`design_review.rst`), the long figure tables (`results.rst`: pass A in sections 1-7, pass B in 8, pass C in 9, the release run in 10); also `constraints/README.md`, `flow/README.md`, `checks/README.md`, `model/README.md`, and the run records in `runs/` (table.csv and one record a run).

**Sign-off status: not signed off.** Closure build of the flow of commit 046a791 (record 044, section 1.1): slice SIGNOFF PASS; top sign-off fails slack by 4.1 ps on one port path and electrical on one pin's capacitance; flat core-clock skew met (82.9 ps). Earlier: The release run (`make signoff` from a clean checkout of commit df85e2a, record 042) gives SIGNOFF PASS for `ssu_slice` (28 checks) and SIGNOFF FAIL for `ssu_top` (26 checks pass; setup -10.4 ps on one path, two pins 3.2 and 12.9 ps over the 320 ps slew limit, port-register skew 1.4 and 4.4 ps over 62.5 ps; section 5). The project's own checks over the flat hierarchy on that build (`make checks`) fail on flat setup (-10.4 ps, the same path) and on core-clock skew at SS (109.9 ps against 100 ps); pass C's two flat misses (`scan_out` setup, shift-mode hold at FF) are closed. Release 1.0 is not marked: the closure work has misses that it did not list before this run. Commits after df85e2a change the flow for these misses: the top's clock gets a leaf trim after its balance (specification 10.9 f) and stage 7_eco a second pass that re-times the rerouted database (flow/README.md); their build is record 044 (section 5, item 1). Pass C (records 036-038, flow of commit d985e06) had SIGNOFF PASS at both levels with two flat misses; its figures are in `doc/results.rst` section 9.

## 1. Targets and figures

Release run of commit df85e2a (record 042; section 6): "sign-off" is its `signoff run` whole runs with `--record`, "checks" its `make checks` on both final databases, "bench" the sign-off bench, "flow" the stage reports of that build.

| target (source) | measured, release run (df85e2a) | run | state |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, both modes (Exit) | slice +1.65 ps; top -10.4 ps (one endpoint of 14,015: `st_col_v[0]_reg` to `col_data[214]_reg`); flat -10.4 ps func (the same path), +2,895.3 ps shift; every `scan_out` path met flat (pass C: -15.8 ps on `scan_out[28]`) | sign-off; checks | top and flat miss (one path)  |
| hold at SS and FF, both modes (Exit) | slice +6.50 ps; top +18.2 ps; flat func +19.6 / +6.5 ps, shift +19.6 / +5.9 ps (SS / FF; pass C: shift FF -13.2 ps) | sign-off; checks | met |
| uncertainty 35 ps setup, 8 ps hold (Exit) | in both SDCs, both modes | sign-off sdc | met |
| slice utilisation 54% at RTL freeze (Exit) | 54.05% (58.0% routed); die 99.036 x 76.680 um, 7,594.1 um2 (goal 7,480-7,660) | checks; sign-off goals | met |
| channels between slices at most 12 um (Exit, req. 7) | 8.004 um | checks | met |
| SLVT at most 32% at each level (Exit) | slice 2.15%, top 13.31% | checks | met |
| static IR under 3% per rail at 1.25 x peak (Exit) | VDD 2.608%, VSS 1.988% (top at the slice pins plus the slice's own; 2.087% / 1.591% at peak against 2.4%); the top's own cells 1.345% / 0.961% | checks; sign-off ir | met |
| core-clock skew at most 100 ps over the hierarchy (Exit) | 109.9 ps at SS (the top's own flops: `g_addr_q[3]` landing flop 704.9 ps to `u_uop_dec.pm_store_cyc_q[0]_reg` 814.8 ps), 93.0 ps at FF; within a slice 33.2 ps | checks | miss at SS (pass C 93.2 ps) |
| port-register skew at most 62.5 ps (sign-off clocks) | top 63.9 ps at TT, 66.9 ps at FF (earliest `u_bist_ctl.info_q[6]_reg`) | sign-off clocks | miss |
| idle standard-cell power at most 15% of peak (Exit, req. 9) | 5.08% (of 71.365 mW, TT, bench activity on the gate-level netlists) | checks | met |
| MBIST passes and detects an injected fault on the final netlist (Exit, req. 5) | both, at both levels | sign-off gatesim | met |
| latency at most 9 cycles, first staging read to line write (Risks) | 9 | bench | met |
| contiguous 256 x 4 x 32-bit store: 64 cycles + latency (req. 1) | 70 | bench | met |
| fully scattered store: 256 cycles + latency (req. 1) | 261 | bench | met |
| misaligned contiguous store: 65 lines + latency (plan 7) | 70 | bench | met |
| merge ports 4 planned, 2-4 accepted (req. 3) | 4, read from CAP | bench | met |
| cells: slice 25,000, top 16,000, block 216,000 as placed (req. 3) | slice 23,337 synthesised, 25,772 placed; top 35,540 synthesised, 60,159 placed (33,224 without buffers); block 266,335 placed | flow reports; sign-off | slice met; top over (DR-11, specification 8.8) |
| outline about 2:1 (req. 7) | 494.208 x 265.680 um, 1.860:1, 131,300 um2 (goal at most 134,200) | checks; sign-off goals | met |
| rows, pin edges, layers M1-M6 slice, M1-M7 top, M8-M9 power only (req. 7) | as built; router markers 0 at both levels; deck DRC and LVS clean | sign-off routing, drc, lvs | met |
| slew at most 320 ps (sign-off electrical) | slice met; top `col_data[1952]_reg/D` 332.9 ps, `_41185_/Y` 323.2 ps | sign-off electrical | top miss (2 pins) |
| one grid from M9 bumps at 50 um (req. 8) | 10 x 5 bumps, source points spread over each pad | sign-off grid | met |
| 2 mW a staging SRAM (req. 8) | 64 mW for the 32, from the limits | sign-off power; checks | met |
| I/O budgets 500 / 680 / 560 ps (req. 6) | in the SDC; every port path met at the top's sign-off; every port path met flat too | sign-off slack; checks | met |
| function and interfaces (req. 1, 2): 12 bench runs, coverage, mutants | pass; lines 99.8% (both), branches 99.2% slice, 99.1% top; mutants pass at both levels (by the own bench alone: slice 22 of 30, top 26 of 30) | bench, coverage, mutants | met |
| sign-off verdict (Exit: both levels) | slice SIGNOFF PASS (28 pass); top SIGNOFF FAIL (26 pass; slack, electrical, clocks) | sign-off | top not signed off |

### 1.1 Closure build (record 044)

The flow of commit 046a791 (the top clock's leaf trim, specification 10.9 f; 7_eco's second pass) built in the working checkout from an empty build folder, THREADS 8; the slice's databases are identical to the release run's. Targets that this build moves ("checks": `make checks` on its final databases):

| target (source) | measured, closure build | run | state |
|---|---|---|---|
| core-clock skew at most 100 ps over the hierarchy (Exit) | 82.9 ps at SS, 81.4 ps at FF (release run 109.9 / 93.0 ps); the top's own flops 69.8 ps, all slices' flops 56.3 ps, within a slice 33.2 ps; earliest `g_addr_q[3].u_addr_q.land_q[47]_reg` 745.8 ps, latest `u_slice_7` index buffer 828.7 ps | checks | met |
| setup at SS, both modes (Exit) | flat -11.8 ps func, one path: `uop_valid` (680 ps input budget) to `uop_ready_reg` at the west end; +2,978.2 ps shift. The 7_eco stage reads the same path at -2.7 ps, with no cell left to swap | checks; flow | flat miss (one port path) |
| hold at SS and FF, both modes (Exit) | flat func +19.6 / +3.0 ps, shift +19.6 / +2.6 ps (SS / FF) | checks | met |
| SLVT at most 32% at each level (Exit) | slice 2.15%, top 12.61% | checks | met |
| slice sign-off | SIGNOFF PASS, 28 checks, `--record` (setup +1.65 ps, hold +6.50 ps) | sign-off | met |
| top sign-off | whole run with `--record` (record 044 d), read at 1 h 25 min before it ended: 21 checks pass (DRC, LVS, power, grid, crossings, mutants, gatesim among them); slack fails on one endpoint, `uop_valid` to `uop_ready_reg`, -4.1 ps of 14,015; electrical fails on one pin's capacitance, `_42559_/Y` 23.5 fF against 23.04 fF (an AOI21x1 that the ECO's slew swap made LVT, whose limit is lower); clocks, levels and the verdict had not printed | sign-off | miss (two checks) |

## 2. Build and test

Tools the project needs, on PATH: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), `yosys` 0.69 (read_slang built in), `openroad` and `sta` (OpenROAD 26Q2), `verilator` 5.046, `iverilog`/`vvp` (Icarus 13), `tclsh`, `klayout` and its Python module, `python3` (3.11, standard library only), GNU make; the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

    make test            # the test command (CI): model self-test, vectors and SRAM view checks, the DRC-report
                         # reader, the own checks' CI part (scan_in proof on the synthesised netlists), the
                         # four-state simulation of both levels and its spoiled resets, the lock, sign-off
                         # design/bench/coverage/mutants, the slice placed (flow to 3_place) with sign-off's
                         # early check and the placed-slice check, the top's early check; both levels
    make slice-final     # ssu_slice to its final database 7_eco.odb, 7_eco.gds and pictures (build/ssu_slice)
    make slice-views     # the slice's abstract LEF and Liberty (SS, TT, FF) from 7_eco, one corner a session
    make top-final       # ssu_top to 7_eco.odb and 7_eco.gds with eight hardened slices (build/ssu_top)
    make checks          # own checks over the hierarchy on both final databases (checks/README.md)
    make checks-scanfunc # the proof behind the top's func-mode exception from scan_in, on the final netlists
    make handoff         # the integrator's views of both levels (build/handoff; flow/README.md 5)
    make signoff         # every level to GDS, both whole sign-off runs, the own checks, the four-state
                         # simulation and the hand-off, with a status table (mk/signoff.mk)
    make vectors         # regenerate the bench vectors from the reference model

`build/` is the build folder (not committed). A stage is redone when the content of its inputs changes. `THREADS` pins OpenROAD's thread count (default 8; passes B and C ran at 8; at a fixed count the stages repeat figure for figure, records 031 and 035). Times on 15 cores, with runs beside them: slice to 7_eco 30 minutes (pass B); top from synthesis to 7_eco and GDS 1 hour 25 minutes (pass C: detailed route 45 minutes, clean, no ECO routing); slice whole sign-off 10 minutes; top whole sign-off about 65 minutes; `make checks` 45 minutes; `make test` (CI) 17-20 minutes on a clean clone. `make signoff` chains these: 5 hours 8 minutes from a clean checkout in the release run (record 042, with scratch runs and a CI dry run beside it; reports/signoff/make_signoff_summary.txt).

## 3. Closed

- The slice: SIGNOFF PASS on the release build (record 042) as in passes B and C. Both levels passed on one build in pass C (records 036, 038); the release build's top does not (section 5).
- The release build's top passes 26 of its 29 applicable sign-off checks: hold, IR, DRC, LVS, routing, crossings, exceptions, constrained, sdc, power, goals, mutants, coverage, gatesim among them.
- Top routing: 0 router markers, deck DRC and LVS clean. The top's M5/M6 straps stop 0.5 um from each slice and end on the first row's rails (pass B: 182 markers beside the south slices' M5 pins; a 1.0 um halo left that row's VSS rail unfed, 3.67% of drop at sign-off, record 033).
- The micro-op port lands in a two-entry buffer at the west edge (RTL change after freeze, commit 6529632): the `uop_valid` paths of pass B (-53.1 ps) are gone (pass C's top met setup with +14.6 ps).
- Clock over the hierarchy: the top's tree is a structure (specification 10.9), with builder buffers split where their sinks see over 45 ps (pass B: 14 flops at 65.3 ps at TT); clock slew passes at every corner (port skew passed in pass C, not on the release build: section 5); flat core-clock skew 93.2 ps at SS in pass C, 109.9 ps on the release build (section 5); the top's own mean latency 790 ps (pass A 959 ps). Reviewed before its build (the review table, CK-1 to CK-15).
- The top's func-mode setup from `scan_in` to the slices' SI pins is false by a formal proof (constraints/README.md 4.1; make checks-scanfunc), and sign-off's crossings check passes with the static entry for it.
- Slew: electrical repair with 20% margins before routing and again after setup repair; the ECO swaps the Vt of drivers still over.
- Function: 12 bench runs at RTL and gate level at both levels; coverage above 99%; mutants pass at both levels; four-state simulation of both levels with no control output unknown after reset.
- Test inputs in `tests/cases` (the bench vectors), `tests/fixtures` empty (nothing taken from elsewhere).
- Documents in `doc/`; hand-off target; CI places the slice (17-20 minutes).

Row by row, with the run that closed each: the review table.

## 4. Repository

`rtl/` (slice units in `rtl/slice/`, top units in `rtl/top/`), `tb/` (bench, clock-gate checks, SRAM model, fault package, four-state and unit benches), `tests/` (test inputs: `tests/cases/` written by the project, the bench vectors among them; `tests/fixtures/` for inputs taken from elsewhere, none at present), `model/` (reference model and vector generator), `doc/` (documents and pictures), `constraints/`, `flow/` (Tcl library, per-block setup/floorplan/clock/eco, stages), `checks/` (own checks over the hierarchy, the scan_in proof, the placed-slice check), `views/` (SRAM power view generator and check), `signoff/` (sign-off configurations, pending rows and the locked limits), `runs/` (run records and figures recorded by sign-off), `designs/`, `mk/`, `reports/` (report excerpts behind the figures).

## 5. Open items and known weaknesses

1. Top sign-off on the release build (record 042), three checks by small margins. (a) Setup -10.4 ps at SS on one endpoint, `st_col_v[0]_reg` to `col_data[214]_reg` (the column select across the spine; four of its repeaters still LVT): the 7_eco ECO swapped to +19.9 ps by its own reading, then added 335 cells for hold at FF (-4.1 ps) and routed 2,705 nets again, and nothing re-times the rerouted database before the stage ends. (b) Slew 332.9 ps at `col_data[1952]_reg/D` and 323.2 ps at `_41185_/Y` against 320 ps, after the same reroute (the ECO's slew swaps run before it). (c) Port-register skew 63.9 ps at TT and 66.9 ps at FF against 62.5 ps (`u_bist_ctl.info_q[6]_reg` earliest); pass C met it with the same clock scripts, so the clock balance's margin is too thin (see 5). Changed after (record 044): 7_eco's second pass (`flow/stages/eco_retime.tcl`) repeats the Vt and slew swaps on the rerouted, extracted database with a 5 ps hold floor (no new wires; on the slice's 6_final it reproduced the first pass's 139 swaps and +1.7 ps, and undid 10 swaps under a 25 ps floor); the top's clock gets a leaf trim (specification 10.9 f): at placement the leaves' middles moved from 782.4-833.4 ps to 816.2-843.3 ps at SS (223 of 277 within 5 ps of the target), with 238 buffers. Result of that build (section 1.1): flat core-clock skew 82.9 ps at SS (closed); its hold at FF needed no hold cell, so the second pass did not run there and is exercised only by the slice probes. After routing the east end's leaves arrive about 30 ps later than the west end's (6_final probe: the top's flops 795.0-873.9 ps; at placement 816.2-843.3 ps): the trunk east of C routes slower than the placement estimate. The early west end costs the `uop_valid` input path (680 ps budget, its capture flop `uop_ready_reg` at the west edge): -2.7 ps by the stage, -11.8 ps flat, where every cell on it is SLVT already. Sign-off reads the same path at -4.1 ps. The ECO's slew swap also breaks a capacitance limit: `_42559_` AOI21x1 R to L for a slew miss, and the L cell's max capacitance (23.04 fF) lies under its load (23.5 fF); the swap takes no capacitance limit into account. Next: balance on global-route parasitics of the clock nets (CK-2), or a routed trim that swaps the late leaves' chain buffers to a faster flavour (no new wire); the slew swap to check the new cell's capacitance limit.
2. Why this build differs from pass C: the slice's new budgets (`scan_out` 1,040 ps, the lane inputs' hold margin; commit df85e2a) changed the slice's views, and the top's placement moved with them; six of the top's eight chains lie in the east end and end 512-540 um from their west-edge `scan_out` ports (record 041), so their func-mode `scan_out` paths sit near their 680 ps budget in every build (release 6_final: `scan_out[31]` -48.0 ps, `scan_out[38]` -25.1 ps by the stage's own reading; met at sign-off). Ending each chain on its flop nearest the port moved a tail by 60-70 um only and made the global route worse (record 041, not landed). A chain order that brings the east end's tails to the spine, or those chains' ports nearer the east end, is the next step.
3. Readings of the port budgets: sessions that read the SDC more than once pick reference registers up to 70 ps apart (record 043). 7_eco reads it after its SPEF and agrees with sign-off; its closing report (a third read) and 6_final's do not, so the top's 7_eco summary shows -47.6 ps where sign-off reads the worst port path as met. Cause not found.
4. Flat readings over the hierarchy on the closure build (record 044, section 1.1): skew met (82.9 ps SS); setup -11.8 ps on `uop_valid` to `uop_ready_reg` (item 1); hold at FF +3.0 ps func and +2.6 ps shift, met with little margin. On the release build (record 042): the slice's new budgets closed pass C's two flat misses (every `scan_out` path meets its budget flat; shift-mode hold at FF +5.9 ps, from -13.2 ps). Open: flat setup -10.4 ps, the top's column-select path of item 1 (a); core-clock skew 109.9 ps at SS against 100 ps, all of it among the top's own flops (within a slice 33.2 ps, over all slices' flops 64.8 ps), the thin balance of item 1 (c). The chains' SI pins hold with 6.5 ps at FF (item 7).
5. The clock balance and the leaf trim run at SS on placement parasitics only (review CK-2, CK-5, CK-11: open); the trim's smallest step is one buffer (about 28 ps), so a leaf up to about 18 ps early keeps no chain, and its rounds end with the leaves 27 ps apart at placement (record 044). The 45 ps split limit at placement is set from one pass's TT reading (record 029), not derived.
6. The top's hold margin of 25 ps added about 2,900 hold buffers at the clock stage (record 031, scratch run c).
7. The slice's FF hold at 7_eco fell from 11.3 ps (6_final) to 6.5 ps with the ECO's Vt swaps of capture flops (a faster flop launches sooner on its chain's next SI pin; record 039). A 10 ps hold floor in the ECO added 9 buffers and then the detailed route's retry ended at 269 markers (record 040, not landed); that retry looked an instance up by its unescaped name, which the database does not hold; it now tries the name as printed first (commit 73bc130; not yet exercised by a DRT-1231 stop).
8. Stage summaries of the global-route steps (`5_route.grt*.summary.txt`) gather one block a run: only a stage's own summary is cleared at its start (record 031). When 7_eco reroutes nothing, a previous run's `7_eco.drc.rpt` stays in the build folder (its figure reads 5_route's report).
9. Review row UB-4 (a store right behind BIST_START may run later than 651 cycles) is open.
10. The slice's mutants check passes through the clock-gate extra bench, which a `--release` run does not count: by its own bench the slice is at 22 of 30 against 26. The eight survivors change no output of the design in any cycle of the 12 bench runs (a trace of the top's outputs and two slices' ports with each survivor on): seven are power-only clock-gate enables, which sign-off's proof leaves aside, and one is unreachable (review M6, M11). A `--release` run therefore fails the slice's mutants check with this gating.
11. ECO stage: the resizer cannot repair setup on the routed database (signal 11, RSZ-0074; record 008): setup is repaired by own Vt swaps only.
12. Run histories in the shared flow library's and the slice's script comments are not yet moved into runs/ records (the top's are); editing those files rebuilds both levels.
13. Release 1.0 is not marked (see the status above).
14. Found while writing the interface: model and RTL differ on a VL field above 256 and on CREDIT_DEPTH after a write of 0; credits returned after a reset for earlier writes need an integration rule (the review table, I1-I4).
15. Cells: the top has 33,224 cells without buffers against its 16,000 estimate and the limits' 32,000 ceiling (DR-11; specification 8.8); sign-off's size check passes.

## 6. Commit of the figures

Section 1 and the status above: the release run of commit df85e2a (record 042): `make signoff` from a clean clone with an empty build folder, THREADS 8, signoff 1.6d, RTL of commit 6529632 with two comment changes (df85e2a). Later commits change documents, records, reports and pictures only: the flow, constraints, RTL and sign-off configuration of this commit are df85e2a's. Pass A's figures: `doc/results.rst` sections 1-7; pass B's: section 8; pass C's (commit d985e06, both levels SIGNOFF PASS): section 9; the release run's: section 10.
