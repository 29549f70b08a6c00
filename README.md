# Astilbe-SSU

The segment store sequencer of a long-vector server core, in ASAP7 at 800 MHz: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and issued as line writes against store-queue credits. Eight identical hardened slice partitions `ssu_slice` (one lane each, four 64 x 64 two-port staging SRAMs) under the top `ssu_top`, MERGE_PORTS = 4.

<img src="doc/pictures/ssu_top_7_eco.png" width="480" alt="ssu_top routed, closure build, record 045">

*The routed top, closure build (7_eco of commit 3d30380 on the build of 046a791, record 045): slices 0-3 south, 4-7 north (mirrored), the spine between them, the east end on the right.*

Documents (`doc/`, reStructuredText): the specification (`specification.rst`), the interface (`interface.rst`), the integration guide (`integration.rst`), the review table (`design_review.rst`), the long figure tables (`results.rst`: pass A in sections 1-7, pass B in 8, pass C in 9, the release run in 10); also `constraints/README.md`, `flow/README.md`, `checks/README.md`, `model/README.md`, and the run records in `runs/` (table.csv and one record a run).

**Sign-off status: both levels SIGNOFF PASS on the closure build; release 1.0 not marked.** Closure build (records 044-045, section 1.1; stage 7_eco of commit 3d30380): `signoff run --record` gives SIGNOFF PASS for `ssu_slice` (28 checks) and `ssu_top` (29 checks: setup +20.4 ps, hold +0.1 ps at FF on one scan-input pin); `make checks` on the same databases meets every limit (flat setup +8.8 ps, hold +0.1 ps at FF, skew 82.8 ps, IR 2.608% / 1.987% at 1.25 x peak, idle 5.19% of peak, every chain flushes). That build ran in the working checkout, so it is not the release (section 5, item 13). Release runs (`make signoff` from a clean clone, THREADS 8, record 047): that of commit 7aeae70 gave SIGNOFF PASS for the slice (setup +4.36 ps, hold +6.20 ps at FF, 13.915 mW) but its top's 7_eco ended at setup -16.7 ps on `scan_out` (east-end chain tails 513-541 um from their ports, item 2) and 666 router markers (a hold repair of 403 buffers, item 18); it was stopped before the top's sign-off, so no sign-off figure of that top exists. Commit 3929f3e ends such chains on a flop near the port (3_place setup -118.0 to -8.9 ps, 4_cts -11.2 to +16.4 ps) and commit 037d31a repairs hold on the routed database only where it misses (7 buffers instead of 403 on that run's 6_final). The release run of 3929f3e began on 2026-12-25 at 06:24 UTC: its slice gives the same bytes and SIGNOFF PASS again; its top routed with 0 markers, and its 7_eco took setup from -54.0 ps (`u_merge_plan.hit0_reg`; no `scan_out` among the worst) to +29.0 ps by the stage's reading with 151 Vt swaps and one skew buffer, with no hold miss (+8.7 ps at FF) and 2 new cells; that stage's short reroute was running when this README was written, and the top's sign-off (phase 3, about 2 h 35 min) had not begun. The main table below is still that of the release run of commit df85e2a (record 042), whose top failed sign-off.

## 1. Targets and figures

The closure build (section 1.1, records 044-045) supersedes this table's misses: both levels SIGNOFF PASS, own checks pass. Release run of commit df85e2a (record 042; section 6): "sign-off" is its `signoff run` whole runs with `--record`, "checks" its `make checks` on both final databases, "bench" the sign-off bench, "flow" the stage reports of that build.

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

### 1.1 Closure build (records 044-045)

Record 044: the flow of commit 046a791 (the top clock's leaf trim, specification 10.9 f; 7_eco's second pass) built in the working checkout from an empty build folder, THREADS 8; the slice's databases are identical to the release run's. Record 045: stage 7_eco of commit 3d30380 (a buffer at the driver of a pin over its capacitance limit; useful skew on a capture flop that the Vt swaps leave short) run again on record 044's top 6_final (`make top-final -o build/ssu_top/6_final.odb`: the stamps of that build folder mark 4_cts onward stale after a reverted edit, record 045 e); the slice's 7_eco rebuilt by that commit came out the same bytes. Targets that these builds move ("checks": `make checks` on the final databases of record 045):

| target (source) | measured, closure build (record 045) | run | state |
|---|---|---|---|
| core-clock skew at most 100 ps over the hierarchy (Exit) | 82.8 ps at SS, 81.1 ps at FF (release run 109.9 / 93.0 ps); the top's own flops 71.3 ps, all slices' flops 56.3 ps, within a slice 33.2 ps; earliest `g_addr_q[3].u_addr_q.land_q[47]_reg` 746.0 ps, latest `u_slice_7` index buffer 828.7 ps | checks | met |
| setup at SS, both modes (Exit) | flat +8.8 ps func (`u_slice_3` to `scan_out[14]`), +2,965.3 ps shift (record 044: -11.8 ps on `uop_valid` to `uop_ready_reg`); the 7_eco stage +20.4 ps | checks; flow | met |
| hold at SS and FF, both modes (Exit) | flat func +17.2 / +0.1 ps, shift +17.2 / +0.1 ps (SS / FF): the worst is `uop_ready_reg/SI` from its chain predecessor `u_uop_buf.b_q[14]_reg` on the same leaf, which the useful skew's 41 ps took from about 41 ps to 0.1 ps (section 5, item 1) | checks | met, no margin |
| SLVT at most 32% at each level (Exit) | slice 2.15%, top 12.61% | checks | met |
| port-register skew at most 62.5 ps, clock-pin slew at most 60 ps (sign-off clocks) | record 044's top: 46.6 / 54.8 / 59.4 ps (SS / TT / FF), slew 39.7 ps at TT (`--only clocks`) | sign-off | met |
| slice sign-off | SIGNOFF PASS, 28 checks, `--record`, commit 3d30380 (setup +1.65 ps, hold +6.50 ps, 13.918 mW) | sign-off | met |
| top sign-off | whole run with `--record` on commit 3d30380 (record 045 i), SIGNOFF PASS, 29 checks, 2 h 35 min: slack (setup +20.4 ps at SS, `st_col_sel[0]_reg` to `col_data[175]_reg`; hold +0.1 ps at FF on `uop_ready_reg/SI`, +7.0 ps at TT), electrical (no slew or capacitance miss), clocks, power (25.25 mW), IR, routing, DRC, LVS, grid, crossings, mutants, gatesim, goals among them (`reports/signoff/ssu_top_whole_045.txt`) | sign-off | met |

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

`build/` is the build folder (not committed). A stage is redone when the content of its inputs changes. `THREADS` pins OpenROAD's thread count (default 8; passes B and C ran at 8; at a fixed count the stages repeat from any checkout path since commit 7aeae70: record 046 c, section 5 item 17). Times on 15 cores, with runs beside them: slice to 7_eco 30 minutes (pass B); top from synthesis to 7_eco and GDS 1 hour 25 minutes (pass C: detailed route 45 minutes, clean, no ECO routing); slice whole sign-off 10 minutes; top whole sign-off about 65 minutes; `make checks` 45 minutes; `make test` (CI) 604 s on a clean clone of commit f19dc11 and 717 s on one of e829ca1 (THREADS 4, its steps 4 at a time, beside the release run; record 046 e, g; 2,147 s in series before). `make signoff` runs these in three phases (mk/signoff.sh): the slice to 7_eco beside the top's synthesis; then the slice's views and the top to 7_eco beside the slice's sign-off; then the top's sign-off beside the own checks, the four-state simulation and the hand-off. In series they took 5 hours 8 minutes in the release run of commit df85e2a (record 042; reports/signoff/make_signoff_summary.txt); the closure build's stages and runs (records 044-045: the top's detailed route 1 hour 38 minutes, its ECO 1 hour 45 minutes, its sign-off 2 hours 35 minutes) add up to about 10 hours in series and about 8 hours in the three phases.

## 3. Closed

- Closure build (records 044-045, section 1.1): SIGNOFF PASS at both levels with `--record` (slice 28 checks, top 29), and `make checks` status 0 on the same databases: flat setup, hold, core-clock skew, IR, power, utilisation, channels, SLVT, chain flush.
- The slice: SIGNOFF PASS on the release build (record 042) as in passes B and C. Both levels passed on one build in pass C (records 036, 038); the release build's top does not (section 5).
- The release build's top passes 26 of its 29 applicable sign-off checks: hold, IR, DRC, LVS, routing, crossings, exceptions, constrained, sdc, power, goals, mutants, coverage, gatesim among them.
- Top routing: 0 router markers, deck DRC and LVS clean. The top's M5/M6 straps stop 0.5 um from each slice and end on the first row's rails (pass B: 182 markers beside the south slices' M5 pins; a 1.0 um halo left that row's VSS rail unfed, 3.67% of drop at sign-off, record 033).
- The micro-op port lands in a two-entry buffer at the west edge (RTL change after freeze, commit 6529632): the `uop_valid` paths of pass B (-53.1 ps) are gone (pass C's top met setup with +14.6 ps).
- Clock over the hierarchy: the top's tree is a structure (specification 10.9), with builder buffers split where their sinks see over 45 ps (pass B: 14 flops at 65.3 ps at TT); clock slew passes at every corner (port skew passed in pass C, not on the release build: section 5); flat core-clock skew 93.2 ps at SS in pass C, 109.9 ps on the release build (section 5); the top's own mean latency 790 ps (pass A 959 ps). Reviewed before its build (the review table, CK-1 to CK-15).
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

1. Top sign-off over the closure builds. Release build (record 042): setup -10.4 ps on one path, two slew pins, port-register skew 63.9 / 66.9 ps (TT / FF). Record 044 (the clock's leaf trim, specification 10.9 f; 7_eco's second pass): flat skew 82.9 ps and sign-off's clocks check met (port-register skew 54.8 / 59.4 ps, clock slew 39.7 ps), no slew miss; slack -4.1 ps on `uop_valid` to `uop_ready_reg` and one capacitance pin, `_42559_/Y` 23.5 fF on 23.04 fF. Causes: `uop_ready_reg` and the micro-op buffer's occupancy logic were placed 216 um east of the west-edge port, beside the decoder whose pop they read (the RTL puts the buffer at the west edge, specification 2.2; the placer follows the fan-in), on an early leaf of gate clone n2 (708.7 ps early against the port budgets' reference register at 852.3 ps late); the capacitance pin drives a 53 um wire and is over in its R cell too (record 044 had blamed the ECO's slew swap to L; both flavours have the 23.04 fF limit, record 045 d). Record 045 (commit 3d30380, 7_eco only): a BUFx4f at `_42559_` takes its load (2.02 fF of slack on the new extraction) and two BUFx2 R (about 41 ps) on `uop_ready_reg`'s clock pin: stage setup +20.4 ps, flat +8.8 ps. Weakness of that useful skew: it checks hold at the flop's data pin only; its scan input, fed by its chain predecessor `u_uop_buf.b_q[14]_reg` on the same leaf, fell to +0.1 ps at FF (stage and flat, both modes). Next: judge every data input of the flop (D and SI) and put a delay on the SI net where the skew needs it, or keep the buffer's control flops at the west edge by a placement region so that the port path needs no skew. Record 045's top: SIGNOFF PASS (29 checks; setup +20.4 ps, hold +0.1 ps at FF on that SI pin), so the SI hold is met without margin, not missed. Commit b3032e7 judges the scan input too and gives it a buffer of its own where it alone falls short: on record 045's top 6_final (scratch, 6 threads, record 046 a) one BUFx2 on SI for each of the two clock buffers, closing setup +20.2 ps, hold +49.3 ps SS and +11.0 ps FF (another path); not yet judged by sign-off (the release run's top is built with it).
2. East-end chain tails: six of the top's eight chains lie in the east end, and their tails stood 513-541 um from their west-edge `scan_out` ports, so their func-mode `scan_out` paths (680 ps budget) missed in the release run of 7aeae70 (6_final -71.3 ps on `scan_out[33]`, 434.7 ps of wire; 7_eco -16.7 ps after every swap; record 047 a-b). Commit 3929f3e ends a chain whose tail lies over 200 um from its port on its own domain's flop nearest the port (`ssu_scan_tail_um`, flow/README.md 4.1): tails 127.9-134.6 um out, no new lockup latch, chain lengths 801-809 and 609; 3_place setup -8.9 ps (was -118.0), 4_cts +16.4 ps (was -11.2), global route -29.7 ps after repair (was -86.6), no top `scan_out` among the worst ten (record 047 c-d). Open until the release run of 3929f3e reads the top at sign-off.
3. Readings of the port budgets: sessions that read the SDC more than once pick reference registers up to 70 ps apart (record 043). 7_eco reads it after its SPEF and agrees with sign-off; its closing report (a third read) and 6_final's do not, so the top's 7_eco summary shows -47.6 ps where sign-off reads the worst port path as met. Cause not found.
4. Flat readings over the hierarchy on the closure build (record 045, section 1.1): every limit met; setup +8.8 ps func (record 044: -11.8 ps on `uop_valid`, item 1); hold at FF +0.1 ps in both modes on `uop_ready_reg/SI` (item 1), then 10.9 ps (stage reading); skew 82.8 ps at SS. On the release build (record 042): the slice's new budgets closed pass C's two flat misses (every `scan_out` path meets its budget flat; shift-mode hold at FF +5.9 ps, from -13.2 ps); flat setup -10.4 ps and core-clock skew 109.9 ps at SS there, both closed by records 044-045.
5. The clock balance and the leaf trim run at SS on placement parasitics only (review CK-2, CK-5, CK-11: open); the trim's smallest step is one buffer (about 28 ps), so a leaf up to about 18 ps early keeps no chain, and its rounds end with the leaves 27 ps apart at placement (record 044). The 45 ps split limit at placement is set from one pass's TT reading (record 029), not derived.
6. The top's hold margin of 25 ps added about 2,900 hold buffers at the clock stage (record 031, scratch run c).
7. The slice's FF hold at 7_eco fell from 11.3 ps (6_final) to 6.5 ps with the ECO's Vt swaps of capture flops (a faster flop launches sooner on its chain's next SI pin; record 039). A 10 ps hold floor in the ECO added 9 buffers and then the detailed route's retry ended at 269 markers (record 040, not landed); that retry looked an instance up by its unescaped name, which the database does not hold; it now tries the name as printed first (commit 73bc130; not yet exercised by a DRT-1231 stop).
8. Stage summaries of the global-route steps (`5_route.grt*.summary.txt`) gather one block a run: only a stage's own summary is cleared at its start (record 031). When 7_eco reroutes nothing, a previous run's `7_eco.drc.rpt` stays in the build folder (its figure reads 5_route's report).
9. Review row UB-4: closed (section 3; record 046 d).
10. The slice's mutants check passes through the clock-gate extra bench, which a `--release` run does not count: by its own bench the slice is at 22 of 30 against 26. The eight survivors change no output of the design in any cycle of the 12 bench runs (a trace of the top's outputs and two slices' ports with each survivor on): seven are power-only clock-gate enables, which sign-off's proof leaves aside, and one is unreachable (review M6, M11). A `--release` run therefore fails the slice's mutants check with this gating.
11. ECO stage: the resizer cannot repair setup on the routed database (signal 11, RSZ-0074; record 008): setup is repaired by own Vt swaps only.
12. Run histories in the shared flow library's and the slice's script comments are not yet moved into runs/ records (the top's are); editing those files rebuilds both levels.
13. Release 1.0 is not marked (see the status above). The closure build is not a clean build by one command (records 044-045 ran in the working checkout; record 045 e). The release run of 7aeae70 (records 046 f, 047 a) ended short of sign-off at its top (items 2, 18). The release run of 3929f3e (record 047 d) began on 2026-12-25 at 06:24 UTC in a clean clone and was in the top's 7_eco (2 new cells, no hold miss) when this README was written; a session's stop ends it, and `make signoff` in the same clone goes on from the stages that its content stamps mark finished. Commit 037d31a (item 18) changes only stage 7_eco; if that run's top 6_final has no hold miss, 037d31a's 7_eco does what 3929f3e's does.
14. Found while writing the interface: model and RTL differ on a VL field above 256 and on CREDIT_DEPTH after a write of 0; credits returned after a reset for earlier writes need an integration rule (the review table, I1-I4).
15. Cells: the top has 33,224 cells without buffers against its 16,000 estimate and the limits' 32,000 ceiling (DR-11; specification 8.8); sign-off's size check passes.
16. Probe scripts must not use `report_checks -from` a top clock pin: one ran 28 minutes without output (record 045 c); pin slack properties serve.
17. Builds of one commit differed with the checkout's path up to commit 7aeae70: the scan stitch broke ties of equal coordinates by the instance handles' strings, which are memory addresses (record 046 c: the slice of the release run of 221dc46 had three flop pairs swapped against the closure build, and from global route on other figures: 7_eco setup +4.6 ps against +1.7 ps). Closed by comparing names: a second clone at another path now builds the release run's slice again to the same 7_eco DEF and netlist bytes and the same GDS layout (record 046 c); the databases still differ in bytes. The closure build (records 044-045) was built before the fix; the release run's figures stand for release 1.0.
18. ECO hold: up to commit 3929f3e, stage 7_eco ran the resizer's hold repair with the block's margin (the top: 25 ps) once any endpoint missed, so it took every endpoint under the margin: in the release run of 7aeae70, 2 misses (scan inputs at FF, -10.2 and -1.1 ps) brought 403 buffers for 397 endpoints, 3,214 nets were routed again, and the detailed route ended at 666 markers after all 64 passes, in the east end (record 047 a, e). The stage records its markers and does not stop on them; sign-off's routing and DRC checks judge them. Commit 037d31a gives delay only to the endpoints that miss, each up to the margin (BUFx2 R on the pin alone): 7 buffers on that 6_final, by a probe to the end of the repair, without routing (record 047 e). Not yet run through a detailed route.

## 6. Commit of the figures

Section 1 (its main table): the release run of commit df85e2a (record 042): `make signoff` from a clean clone with an empty build folder, THREADS 8, signoff 1.6d, RTL of commit 6529632 with two comment changes. Section 1.1 and the status above: the closure build, records 044-045 (runs/): every stage of the flow of commit 046a791 in the working checkout, then stage 7_eco of commit 3d30380 on that build's top 6_final, THREADS 8, signoff 1.6d; the RTL, constraints and sign-off configuration are df85e2a's; commits after 3d30380 and before b3032e7 change documents, records, reports and pictures only. Record 046 (section 5, items 1, 13, 17; section 3): a scratch 7_eco of commit b3032e7 on record 045's top 6_final (THREADS 6); the release run of commit 221dc46 (THREADS 8, stopped) and that of commit 7aeae70 (THREADS 8, with the UB-4 bench of f19dc11 and the stitch's fix; in progress); the CI dry runs of commits f19dc11 and e829ca1; the RTL is df85e2a's throughout. Record 047 (section 5, items 2, 13, 18): the release run of 7aeae70 resumed and stopped after the top's 7_eco; scratch stages of commit 3929f3e's stitch on that run's top 2_floorplan (THREADS 6); a probe of commit 037d31a's hold repair on that run's top 6_final (THREADS 4, no route); the release run of 3929f3e (THREADS 8, in progress); RTL unchanged. Pass A's figures: `doc/results.rst` sections 1-7; pass B's: section 8; pass C's (commit d985e06, both levels SIGNOFF PASS): section 9; the release run's: section 10.
