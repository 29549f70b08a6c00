# Astilbe-SSU

The segment store sequencer of a long-vector server core, in ASAP7 at 800 MHz: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and issued as line writes against store-queue credits. Eight identical hardened slice partitions `ssu_slice` (one lane each, four 64 x 64 two-port staging SRAMs) under the top `ssu_top`, MERGE_PORTS = 4.

<img src="doc/pictures/ssu_top_7_eco.png" width="480" alt="ssu_top routed, release run of fa9a4d9, record 048">

*The routed top, release run of commit fa9a4d9 (7_eco, record 048): slices 0-3 south, 4-7 north (mirrored), the spine between them, the east end on the right.*

Documents (`doc/`, reStructuredText): the specification (`specification.rst`), the interface (`interface.rst`), the integration guide (`integration.rst`), the review table (`design_review.rst`), the long figure tables (`results.rst`: pass A in sections 1-7, pass B in 8, pass C in 9, the release runs in 10 and 11); also `constraints/README.md`, `flow/README.md`, `checks/README.md`, `model/README.md`, and the run records in `runs/` (table.csv and one record a run).

**Release 1.0: commit fa9a4d9, backed by its release run (record 048). Sign-off (`signoff run --record`): SIGNOFF PASS at both levels (slice 28 checks, top 29). Not signed off in full: `make signoff` exits 1, because the own checks (`make checks`) miss flat hold in shift mode at FF by 4.9 ps on input paths into slice 6 (section 5, item 19); every other own check is met.** The run is `make signoff` in a clean clone with an empty build folder, begun at commit 3929f3e (record 047 d) and continued at fa9a4d9 (THREADS 8); fa9a4d9 changes only stage 7_eco's files, so the content stamps kept every earlier stage as fa9a4d9 builds it (stages repeat at a fixed thread count, record 046 c), and the slice's 7_eco came out the same database: fa9a4d9 routes the whole block again in stage 7_eco wherever a net changed, since the partial reroute of the top's two new cells stopped on DRT-1231 and then stood at 365 markers (item 20). The top's 7_eco: 151 Vt swaps and a skew buffer, the whole top routed again to 0 markers in six passes (1 h 49 min), 123 more swaps on the new wires; setup +11.0 ps and hold +17.3 ps at FF by sign-off; flat setup +7.7 ps, core-clock skew 80.8 ps, IR 2.608% at 1.25 x peak, every chain flushes. The closure build (records 044-045; working checkout, not a release) had both levels SIGNOFF PASS and every own check met.

## 1. Targets and figures

Release run of commit fa9a4d9 (record 048; section 6): `make signoff` in a clean clone with an empty build folder, THREADS 8, signoff 1.6d, begun at commit 3929f3e (record 047 d) and continued at fa9a4d9, whose changes over 3929f3e touch only stage 7_eco (the content stamps kept every earlier stage; the slice's 7_eco came out the same database). "sign-off" is its `signoff run` whole runs with `--record`, "checks" its `make checks` on both final databases, "bench" the sign-off bench, "flow" the stage reports of that build. Earlier builds' tables: `doc/results.rst` (release run of df85e2a in section 10, this run in section 11) and records 044-045 (closure build).

| target (source) | measured, release run (fa9a4d9) | run | state |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, both modes (Exit) | slice +4.36 ps; top +11.0 ps (`st_col_v[0]_reg` to `col_data[231]_reg`), shift +5,279 ps; flat +7.7 ps func, +2,932.6 ps shift | sign-off; checks | met |
| hold at SS and FF, both modes (Exit) | slice +6.20 ps; top +51.1 / +17.3 ps (SS / FF; at FF `u_merge_plan.rec_e_q[225]_reg` to `rec_e_q[328]_reg`); flat func +22.4 / +6.2 ps, shift +22.4 / **-4.9 ps** (SS / FF, TNS -48.3 ps: `lane_valid[6]` to `u_slice_6/u_ctl.lv_q_reg/D`, then four `lane_data` inputs of slice 6 to -3.5 ps; on the chains' pins -3.3 ps, `scan_in[2]` into slice 0; item 19) | sign-off; checks | sign-off met; flat shift-mode hold at FF missed |
| uncertainty 35 ps setup, 8 ps hold (Exit) | in both SDCs, both modes | sign-off sdc | met |
| slice utilisation 54% at RTL freeze (Exit) | 54.05% (58.0% routed); die 99.036 x 76.680 um, 7,594.1 um2 (goal 7,480-7,660) | checks; sign-off goals | met |
| channels between slices at most 12 um (Exit, req. 7) | 8.004 um | checks | met |
| SLVT at most 32% at each level (Exit) | slice 2.07%, top 12.98% | checks | met |
| static IR under 3% per rail at 1.25 x peak (Exit) | VDD 2.608%, VSS 1.987% (top at the slice pins plus the slice's own; 2.087% / 1.590% at peak against 2.4%); the top's own cells 1.379% / 0.968% | checks; sign-off ir | met |
| core-clock skew at most 100 ps over the hierarchy (Exit) | 80.8 ps at SS (earliest `g_addr_q[6].u_addr_q.land_q[14]_reg` 769.8 ps, latest a `u_slice_6` index-buffer flop 850.6 ps), 78.4 ps at FF; the top's own flops 53.1 ps, within a slice 34.3 ps | checks | met |
| port-register skew at most 62.5 ps, clock-pin slew at most 60 ps (sign-off clocks) | top: port-register skew 30.2 / 36.2 / 42.2 ps (SS / TT / FF, 775 port registers, none over), clock-pin slew 36.8 ps at TT; slice passes | sign-off clocks | met |
| idle standard-cell power at most 15% of peak (Exit, req. 9) | 5.27% (3.779 of 71.676 mW, TT, bench activity on the gate-level netlists) | checks | met |
| MBIST passes and detects an injected fault on the final netlist (Exit, req. 5) | both, at both levels | sign-off gatesim | met |
| latency at most 9 cycles, first staging read to line write (Risks) | 9 | bench | met |
| contiguous 256 x 4 x 32-bit store: 64 cycles + latency (req. 1) | 70 | bench | met |
| fully scattered store: 256 cycles + latency (req. 1) | 261 | bench | met |
| misaligned contiguous store: 65 lines + latency (plan 7) | 70 | bench | met |
| merge ports 4 planned, 2-4 accepted (req. 3) | 4, read from CAP | bench | met |
| cells: slice 25,000, top 16,000, block 216,000 as placed (req. 3) | slice 23,337 synthesised, 25,771 placed; top 35,540 synthesised, 59,916 placed (33,225 without buffers); block 266,084 placed | flow reports; sign-off | slice met; top over (DR-11, specification 8.8) |
| outline about 2:1 (req. 7) | 494.208 x 265.680 um, 1.860:1, 131,300 um2 (goal at most 134,200) | checks; sign-off goals | met |
| rows, pin edges, layers M1-M6 slice, M1-M7 top, M8-M9 power only (req. 7) | as built; router markers 0 at both levels; deck DRC and LVS pass at both levels | sign-off routing, drc, lvs | met |
| slew at most 320 ps, capacitance (sign-off electrical) | both levels met; the top's worst slew 319.5 ps at `_48370_/B2` (0.5 ps to spare), worst capacitance `_42430_/Y` 21.16 fF on 23.04 fF | sign-off electrical | met |
| one grid from M9 bumps at 50 um (req. 8) | 10 x 5 bumps, source points spread over each pad | sign-off grid | met |
| 2 mW a staging SRAM (req. 8) | 64 mW for the 32, from the limits; top 25.13 mW at TT on the workload (slice 13.915 mW) | sign-off power; checks | met |
| I/O budgets 500 / 680 / 560 ps (req. 6) | in the SDC; every port path met at the top's sign-off; flat, every port path met in func mode, four input paths into slice 6 miss hold in shift mode at FF (row 2) | sign-off slack; checks | sign-off met |
| function and interfaces (req. 1, 2): 12 bench runs, coverage, mutants | pass; lines 99.8% (both), branches 99.2% slice, 99.1% top; mutants pass at both levels (by the own bench alone: slice 22 of 30, top 26 of 30) | bench, coverage, mutants | met |
| sign-off verdict (Exit: both levels) | slice SIGNOFF PASS (28 pass); top SIGNOFF PASS (29 pass; setup +11.0 ps, hold +17.3 ps, IR 1.086% / 0.644% of its own, 25.13 mW) | sign-off | met: both levels signed off |
| own checks over the hierarchy | status 1: every limit met but flat shift-mode hold at FF (-4.9 ps); every chain flushes (40 chains, 909 cycles, 6,524 bits) and the flush fails on a broken copy | checks | one miss |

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

`build/` is the build folder (not committed). A stage is redone when the content of its inputs changes. `THREADS` pins OpenROAD's thread count (default 8; passes B and C ran at 8; at a fixed count the stages repeat from any checkout path since commit 7aeae70: record 046 c, section 5 item 17). Times on 15 cores, with runs beside them: slice to 7_eco 30 minutes (pass B); top from synthesis to 7_eco and GDS 1 hour 25 minutes (pass C: detailed route 45 minutes, clean, no ECO routing); slice whole sign-off 10 minutes; top whole sign-off about 65 minutes; `make checks` 45 minutes; `make test` (CI) 604 s on a clean clone of commit f19dc11 and 717 s on one of e829ca1 (THREADS 4, its steps 4 at a time, beside the release run; record 046 e, g; 2,147 s in series before). `make signoff` runs these in three phases (mk/signoff.sh): the slice to 7_eco beside the top's synthesis; then the slice's views and the top to 7_eco beside the slice's sign-off; then the top's sign-off beside the own checks, the four-state simulation and the hand-off. In series they took 5 hours 8 minutes in the release run of commit df85e2a (record 042; reports/signoff/make_signoff_summary.txt); the closure build's stages and runs (records 044-045: the top's detailed route 1 hour 38 minutes, its ECO 1 hour 45 minutes, its sign-off 2 hours 35 minutes) add up to about 10 hours in series and about 8 hours in the three phases. The release run of fa9a4d9 (record 048; `reports/signoff/make_signoff_summary_048.txt`): the top's 7_eco with its whole-block route, second pass, GDS and pictures 2 hours 31 minutes, the top's sign-off 2 hours 11 minutes beside the own checks (1 hour 35 minutes) and the hand-off; its continuation from 6_final took 4 hours 45 minutes. `make test` took 732 s on a clean clone of fa9a4d9 (THREADS 4, beside the release run).

## 3. Closed

- Release run of commit fa9a4d9 (record 048, section 1): SIGNOFF PASS at both levels with `--record` (slice 28 checks, top 29), by one `make signoff` from a clean clone; the own checks meet every limit but one (section 5, item 19).
- Closure build (records 044-045): SIGNOFF PASS at both levels and `make checks` status 0, in the working checkout. Pass C (records 036, 038): both levels passed too. The release run of df85e2a (record 042): slice PASS, top FAIL.
- Top routing: 0 router markers, deck DRC and LVS pass. The top's M5/M6 straps stop 0.5 um from each slice and end on the first row's rails (pass B: 182 markers beside the south slices' M5 pins; a 1.0 um halo left that row's VSS rail unfed, 3.67% of drop at sign-off, record 033).
- The micro-op port lands in a two-entry buffer at the west edge (RTL change after freeze, commit 6529632): the `uop_valid` paths of pass B (-53.1 ps) are gone (pass C's top met setup with +14.6 ps).
- Clock over the hierarchy: the top's tree is a structure (specification 10.9), with builder buffers split where their sinks see over 45 ps (pass B: 14 flops at 65.3 ps at TT); clock slew passes at every corner; port-register skew 30.2 / 36.2 / 42.2 ps at SS / TT / FF on the release run of fa9a4d9 (63.9 / 66.9 ps at TT / FF on that of df85e2a); flat core-clock skew 80.8 ps at SS (93.2 ps in pass C, 109.9 ps on the release run of df85e2a); the top's own mean latency 790 ps (pass A 959 ps). Reviewed before its build (the review table, CK-1 to CK-15).
- The top's func-mode setup from `scan_in` to the slices' SI pins is false by a formal proof (constraints/README.md 4.1; make checks-scanfunc), and sign-off's crossings check passes with the static entry for it.
- Slew: electrical repair with 20% margins before routing and again after setup repair; the ECO swaps the Vt of drivers still over.
- Function: 12 bench runs at RTL and gate level at both levels; coverage above 99%; mutants pass at both levels; four-state simulation of both levels with no control output unknown after reset.
- Test inputs in `tests/cases` (the bench vectors), `tests/fixtures` empty (nothing taken from elsewhere).
- Documents in `doc/`; hand-off target; CI places the slice (about 10 minutes, record 046 e).
- Review row UB-4: a store right behind BIST_START is accepted in cycle 653 (at the head in 651), behind a CREDIT_DEPTH write 2 cycles after reaching the head; the bench pins both (`+test=bist`, record 046 d; specification 11.3, interface 10.5).

Row by row, with the run that closed each: the review table.

## 4. Repository

`rtl/` (slice units in `rtl/slice/`, top units in `rtl/top/`), `tb/` (bench, clock-gate checks, SRAM model, fault package, four-state and unit benches), `tests/` (test inputs: `tests/cases/` written by the project, the bench vectors among them; `tests/fixtures/` for inputs taken from elsewhere, none at present), `model/` (reference model and vector generator), `doc/` (documents and pictures), `constraints/`, `flow/` (Tcl library, per-block setup/floorplan/clock/eco, stages), `checks/` (own checks over the hierarchy, the scan_in proof, the placed-slice check), `views/` (SRAM power view generator and check), `signoff/` (sign-off configurations, pending rows and the locked limits), `runs/` (run records and figures recorded by sign-off), `designs/`, `mk/`, `reports/` (report excerpts behind the figures).

## 5. Open items and known weaknesses

1. Useful skew at the top (records 044-046): two BUFx2 R on `uop_ready_reg`'s clock (closure build) took its scan input's hold to +0.1 ps at FF; commit b3032e7 judges the scan input too and gives it a buffer of its own. In the release run of fa9a4d9 one clock buffer and one SI buffer stand (setup 9.7 to 29.0 ps by the procedure's reading, SI hold 30.4 ps; record 048 d), and the top signed off with hold +17.3 ps at FF; the skew still comes from a placement that puts the micro-op buffer's control 216 um east of its west-edge port (record 044); a placement region would make it unneeded.
2. East-end chain tails (closed at sign-off): up to commit 7aeae70, six of the top's chains ended 513-541 um from their west-edge `scan_out` ports, and their func-mode paths (680 ps budget) missed (record 047 a-b). Commit 3929f3e ends a chain whose tail lies over 200 um from its port on its own domain's flop nearest the port (`ssu_scan_tail_um`, flow/README.md 4.1): tails 127.9-134.6 um out, no new lockup latch, chains of 801-809 and 609 flops. In the release run of fa9a4d9 every `scan_out` path met at the top's sign-off (record 048 e).
3. Readings of the port budgets: sessions that read the SDC more than once pick reference registers up to 70 ps apart (record 043). 7_eco reads it after its SPEF and agrees with sign-off; its closing report (a third read) and 6_final's do not, so the top's 7_eco summary shows -47.6 ps where sign-off reads the worst port path as met. Cause not found.
4. Flat readings over the hierarchy (own checks). Release run of fa9a4d9 (record 048 e): setup +7.7 ps func and +2,932.6 ps shift at SS; hold func +22.4 / +6.2 ps, shift +22.4 / -4.9 ps (SS / FF; item 19); core-clock skew 80.8 ps at SS. Closure build (record 045): every limit met, shift hold at FF +0.1 ps. Release run of df85e2a (record 042): setup -10.4 ps, skew 109.9 ps.
5. The clock balance and the leaf trim run at SS on placement parasitics only (review CK-2, CK-5, CK-11: open); the trim's smallest step is one buffer (about 28 ps), so a leaf up to about 18 ps early keeps no chain, and its rounds end with the leaves 27 ps apart at placement (record 044). The 45 ps split limit at placement is set from one pass's TT reading (record 029), not derived.
6. The top's hold margin of 25 ps added about 2,900 hold buffers at the clock stage (record 031, scratch run c).
7. The slice's FF hold at 7_eco fell from 11.3 ps (6_final) to 6.5 ps with the ECO's Vt swaps of capture flops (a faster flop launches sooner on its chain's next SI pin; record 039). A 10 ps hold floor in the ECO added 9 buffers and then the detailed route's retry ended at 269 markers (record 040, not landed); that retry looked an instance up by its unescaped name, which the database does not hold; it now tries the name as printed first (commit 73bc130), which found `u_uop_buf.a_q[32]_reg` at the DRT-1231 stop of record 048 a.
8. Stage summaries of the global-route steps (`5_route.grt*.summary.txt`) gather one block a run: only a stage's own summary is cleared at its start (record 031). When 7_eco reroutes nothing, a previous run's `7_eco.drc.rpt` stays in the build folder (its figure reads 5_route's report). A previous run's `7_eco.detailed_route_N.log` stays there too (record 048).
9. Review row UB-4: closed (section 3; record 046 d).
10. The slice's mutants check passes through the clock-gate extra bench, which a `--release` run does not count: by its own bench the slice is at 22 of 30 against 26. The eight survivors change no output of the design in any cycle of the 12 bench runs (a trace of the top's outputs and two slices' ports with each survivor on): seven are power-only clock-gate enables, which sign-off's proof leaves aside, and one is unreachable (review M6, M11). A `--release` run therefore fails the slice's mutants check with this gating.
11. ECO stage: the resizer cannot repair setup on the routed database (signal 11, RSZ-0074; record 008): setup is repaired by own Vt swaps only.
12. Run histories in the shared flow library's and the slice's script comments are not yet moved into runs/ records (the top's are); editing those files rebuilds both levels.
13. Release 1.0 is marked with one listed miss (item 19): commit fa9a4d9, release run of record 048, both levels SIGNOFF PASS with `--record` (slice 28 checks, top 29), `make signoff` status 1 from the own checks. That run began at commit 3929f3e and went on at fa9a4d9 in the same clean clone (section 6), not in one pass from an empty folder at fa9a4d9; the commits between change only stage 7_eco's files. The closure build (records 044-045) ran in the working checkout. The release runs of df85e2a (record 042: top SIGNOFF FAIL) and 7aeae70 (record 047 a: stopped after the top's 7_eco) do not stand.
14. Found while writing the interface: model and RTL differ on a VL field above 256 and on CREDIT_DEPTH after a write of 0; credits returned after a reset for earlier writes need an integration rule (the review table, I1-I4).
15. Cells: the top has 33,224 cells without buffers against its 16,000 estimate and the limits' 32,000 ceiling (DR-11; specification 8.8); sign-off's size check passes.
16. Probe scripts must not use `report_checks -from` a top clock pin: one ran 28 minutes without output (record 045 c); pin slack properties serve.
17. Builds of one commit differed with the checkout's path up to commit 7aeae70: the scan stitch broke ties of equal coordinates by the instance handles' strings, which are memory addresses (record 046 c: the slice of the release run of 221dc46 had three flop pairs swapped against the closure build, and from global route on other figures: 7_eco setup +4.6 ps against +1.7 ps). Closed by comparing names: a second clone at another path now builds the release run's slice again to the same 7_eco DEF and netlist bytes and the same GDS layout (record 046 c); the databases still differ in bytes. The closure build (records 044-045) was built before the fix; the release run's figures stand for release 1.0.
18. ECO hold: up to commit 3929f3e, stage 7_eco ran the resizer's hold repair with the block's margin (the top: 25 ps) once any endpoint missed, so it took every endpoint under the margin: in the release run of 7aeae70, 2 misses (scan inputs at FF, -10.2 and -1.1 ps) brought 403 buffers for 397 endpoints, 3,214 nets were routed again, and the detailed route ended at 666 markers after all 64 passes, in the east end (record 047 a, e). The stage records its markers and does not stop on them; sign-off's routing and DRC checks judge them. Commit 037d31a gives delay only to the endpoints that miss, each up to the margin (BUFx2 R on the pin alone): 7 buffers on that 6_final, by a probe to the end of the repair, without routing (record 047 e). Not yet run through a detailed route. The release run of fa9a4d9 had no hold miss at 7_eco (+8.7 ps at FF before repair), so its hold step added nothing (record 048 d).
19. Flat hold in shift mode at FF on the release run of fa9a4d9 (own checks, record 048 e): -4.9 ps, TNS -48.3 ps. The worst endpoints are slice 6's input flops fed from top input ports (`lane_valid[6]` to `u_slice_6/u_ctl.lv_q_reg/D` -4.9 ps; `lane_data[423]`, `[416]`, `[394]`, `[434]` -4.5 to -3.5 ps); on the chains' pins -3.3 ps (`scan_in[2]` into slice 0). The input's external delay starts at the port budgets' reference register's clock (`st_data[9]_reg`, 426.5 ps in the flat reading), the data takes 121.3 ps, and the slice flop's clock arrives 117 ps after that register's. Sign-off times the top against the slice's timing views and reads its hold at FF as +17.3 ps; the slice's own sign-off reads +6.20 ps; the top's 7_eco, on the same views, saw no miss. Flat timing reads a slice's inputs a few ps worse than its views, and the port budgets' reference register moves between readings (item 3). Earlier builds read +5.9 ps (record 042) and +0.1 ps (record 045) here. Not repaired: hold margin at the slice's input pins, or delay on these nets at the top, then a new top 7_eco (whole-block route 1 h 49 min) and sign-off (about 2 h 35 min). Func-mode flat hold at FF is +6.2 ps.
20. ECO routing: stage 7_eco routes again only the nets whose pins changed, with the nets whose wire ends on a worker edge of the router's first passes inside a standard cell's pin (flow/README.md 4.6); each detailed route runs in an OpenROAD process of its own; the whole block is routed again only where no run ends at 0 markers. Cause of the earlier stops (record 050): in an incremental route the router's first passes take every routed net in at its pins, and a wire end written exactly on a worker edge inside a pin that crosses it leaves that pin without an access point in the worker (DRT-1231); 6_final of the release run has three such pins, two of them the stops of records 047 a and 048 a. A run again in the same process began at the stopped run's markers, since the router keeps its design between runs (record 048 a). On the release run's 6_final (scratch): 7 nets, 0 markers in five passes, 43 min and 27.2 GB, against the whole route's 1 h 49 min and 31.3 GB (commit fa9a4d9, record 048 d). Not yet shown: a release run and sign-off of this route; the source of the 825 markers that the router's own check finds on 6_final as read (record 050 e).

## 6. Commit of the figures

Section 1 and the status above: the release run of commit fa9a4d9 (record 048): `make signoff` in a clean clone with an empty build folder, begun at commit 3929f3e on 2026-12-25 06:24 UTC (record 047 d; every stage to the top's 6_final, and the slice's sign-off) and continued at fa9a4d9 (the slice's 7_eco again, same database; the top's 7_eco; both sign-off runs; the own checks, four-state simulation and hand-off), THREADS 8, signoff 1.6d, RTL of commit 6529632; fa9a4d9 changes only stage 7_eco's files over 3929f3e (and 037d31a's hold step, which adds nothing where no endpoint misses). The commits after fa9a4d9 change documents, records, reports and pictures only. Record 048 also holds a scratch 7_eco of fa9a4d9 on that run's slice (THREADS 4) and the CI dry run of fa9a4d9 (`.ci/run`, THREADS 4: make test 732 s). Earlier: the closure build (records 044-045: the flow of commit 046a791 in the working checkout, then 7_eco of 3d30380; both levels SIGNOFF PASS), records 046-047, the release run of df85e2a (record 042; `doc/results.rst` section 10). Pass A's figures: `doc/results.rst` sections 1-7; pass B's: section 8; pass C's (commit d985e06, both levels SIGNOFF PASS): section 9; the release run of fa9a4d9: section 11.
