# Astilbe-SSU

Segment store sequencer of a long-vector server core, ASAP7, 800 MHz: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and written as lines against store-queue credits. Eight hardened slices `ssu_slice` (one lane, four staging SRAMs each) under `ssu_top`; MERGE_PORTS = 4.

<img src="doc/pictures/ssu_top_7_eco.png" width="400" alt="ssu_top, 7_eco">

*Routed top (7_eco), release run of fa9a4d9 (record 048): slices 0-3 south, 4-7 north, east end right.*

**Status.** Release 1.0 (commit fa9a4d9, record 048): SIGNOFF PASS at both levels, not signed off in full (items 19, 22-24). Release 1.1 is not marked, and the design is not signed off. The release run of commit d5db0f0 (`make signoff` from an empty folder, record 053), begun 2026-12-26 12:01 UTC, has not ended: slice SIGNOFF PASS (27 checks), its release bars fail mutants, 23 of 30 (item 10); the top's flow ended (7_eco setup +20.1 ps, item 26); its sign-off step stopped at once, since sign-off refuses `--release` beside `--record` (item 27, fixed after the run's commit); the `scan_in` proof passed on both final netlists; the own flat check meets setup and hold in both modes but **misses core-clock skew, 118.2 ps at SS over every clock pin** (item 22). The table gives release 1.0's figures; (est.) marks those that rest on the staging SRAM's typical-only model.

## 1. Targets and figures

Release run of commit fa9a4d9 (record 048): `make signoff`, clean clone, THREADS 8, signoff 1.6d, RTL 6529632. Methods: "sign-off" = `signoff run --record`, "checks" = `make checks`, "bench" = the sign-off bench, "flow" = stage reports.

| target (source) | measured | method | state |
|---|---|---|---|
| setup at SS, 5% OCV, both modes (Exit) | slice +4.36 ps (est.); top +11.0 ps (SS, est.); flat +7.7 ps (est.) | sign-off; checks | met, estimate: SRAM at SS on its TT view + 10% (item 23) |
| hold at SS and FF, both modes (Exit) | slice +6.20 ps (est.); top +17.3 ps (FF, est.); flat shift **-4.9 ps (FF)** | sign-off; checks | sign-off met (estimate, item 23); flat shift-mode hold at FF missed |
| uncertainty 35 / 8 ps (Exit) | in both SDCs | sign-off sdc | met |
| slice utilisation 54% at RTL freeze (Exit) | 54.05% | checks; sign-off goals | met |
| channels at most 12 um (Exit) | 8.004 um | checks | met |
| SLVT at most 32% a level (Exit) | 2.07% slice, 12.98% top | checks | met |
| static IR under 3% at 1.25 x peak (Exit) | 2.608% (VDD) | checks; sign-off ir | met |
| core-clock skew at most 100 ps over every register clock pin (Exit; spec. 10.10) | 80.8 ps (SS) over flip-flops only; over every clock pin not measured | checks | not shown (item 22) |
| port-register skew 62.5 ps, clock slew 60 ps (sign-off) | 42.2 ps (FF); 36.8 ps (TT) | sign-off clocks | met |
| idle power at most 15% of peak (Exit) | 5.27% (TT) | checks | met |
| MBIST passes, finds a fault, final netlist (Exit) | both levels | sign-off gatesim | met |
| latency at most 9 cycles (Risks) | 9 cycles | bench | met |
| contiguous: 64 cycles + latency (req. 1) | 70 cycles | bench | met |
| scattered: 256 cycles + latency (req. 1) | 261 cycles | bench | met |
| misaligned: 65 lines + latency (plan 7) | 70 cycles | bench | met |
| merge ports 4, 2-4 accepted (req. 3) | 4 | bench | met |
| cells: slice 25,000, top 16,000, block 216,000 (req. 3) | 25,771; 59,916; 266,084 (placed) | flow; sign-off | slice met; top over (DR-11) |
| outline about 2:1 (req. 7) | 1.860:1 | checks; sign-off goals | met |
| rows, pins, layers (req. 7) | 0 markers; DRC, LVS pass | sign-off routing, drc, lvs | met |
| slew 320 ps, capacitance (sign-off electrical) | 319.5 ps (top) | sign-off electrical | met |
| one grid from M9 bumps at 50 um (req. 8) | 10 x 5 bumps | sign-off grid | met |
| 2 mW a staging SRAM (req. 8) | 64 mW for 32 | sign-off power; checks | met |
| I/O budgets 500 / 680 / 560 ps (req. 6) | every port path met; flat: 4 inputs into slice 6 miss shift hold at FF | sign-off slack; checks | sign-off met |
| function: 12 bench runs, coverage, mutants (req. 1, 2) | pass; lines 99.8% | bench, coverage, mutants | met |
| sign-off verdict, both levels (Exit) | SIGNOFF PASS (28 / 29) | sign-off | met |
| own checks over the hierarchy | status 1: -4.9 ps flat shift hold (FF) | checks | one miss |
| `scan_in` func-mode exception by proof on the final netlists (timing constraints 4.1) | last run on pass A's netlists | checks-scanfunc | not shown (item 24) |

## 2. Build and test

Tools on PATH: `signoff` (the sign-off; only SIGNOFF PASS is signed off), `yosys` 0.69 (with read_slang), `openroad` and `sta` (OpenROAD 26Q2), `verilator` 5.046, Icarus 13, `tclsh`, `klayout`, `python3` 3.11, GNU make, ASAP7 at `$FLOW_HOME/platforms/asap7`. Builds go to `build/`; a stage reruns when its inputs' content changes; `THREADS` (default 8) is pinned.

| command | what | time (run) |
|---|---|---|
| `make test` | CI: model, four-state, sign-off function and early checks | 523 s (d5db0f0, THREADS 4, clean clone, empty HOME) |
| `make slice-final` | slice to 7_eco and GDS | 63 min (record 053 e) |
| `make slice-views` | slice LEF and Liberty, three corners side by side | 145 s (record 053 f) |
| `make top-final` | top to 7_eco and GDS | 4 h 41 min beside the slice's sign-off (record 053 m) |
| `make signoff-run-slice`, `-top` | whole sign-off, recorded | 18 min (record 053 f); top 2 h 11 min (record 048) |
| `make signoff-release-top` | the top's release bars (in `make signoff`) | not yet run (item 27) |
| `make signoff-release-slice` | the slice's release bars, a run of their own | 1,127 s; SIGNOFF FAIL on mutants, 23 of 30 (record 053 h) |
| `make checks` | own checks over the hierarchy | 1 h 35 min (record 048) |
| `make handoff` | hand-off, checked | 18 min (record 048) |
| `make signoff` | all, in three phases (steps side by side: mk/signoff.sh) | from empty, phase 1 63 min, then phase 2 (record 053); release 1.0's phases 2-3 about 4 h 45 min (record 048) |

`make signoff` also runs `make checks-scanfunc`, the `scan_in` proof on both levels' final netlists. Also `make vectors`. On 15 cores.

## 3. Closed

- Both levels SIGNOFF PASS with `--record` in one `make signoff` from a clean clone (record 048).
- Routing: 0 markers, DRC and LVS pass at both levels; the top's clock tree is a structure (specification 10.9).
- Function: 12 bench runs at RTL and gate level, coverage above 99%, mutants, four-state simulation.
- The top's levels check with the slice's GDS under its macro: PASS on release 1.0's databases (record 049 j).
- Items 2, 9, 12, 17 (section 5).
- Since d5db0f0 the own checks judge skew over every register clock pin, the SRAM is timed at SS and FF by a derived corner model, and `make signoff` proves the `scan_in` exception on the final netlists (items 22-24); their first release figures await record 053.

## 4. Repository

`doc/`: specification, interface, integration guide, review table, results (by run; release 1.0's README in full: section 12; the run of d5db0f0 so far: section 13). `runs/`: run records. Also `rtl/`, `tb/`, `flow/`, `constraints/`, `checks/`, `reports/`.

## 5. Open items

1. Useful skew: a clock buffer on `uop_ready_reg` and one on its scan input stand (record 048 d); a placement region for the micro-op buffer's control would remove them (record 044).
2. Closed: chain tails end near their `scan_out` ports (commit 3929f3e, record 048 e).
3. Port-budget readings (review RV-5): 7_eco and the closing reports read extraction, the SDC, then the SPEF again since c2b74cf; agreement with sign-off at the top awaits the top of record 053.
4. Flat readings: items 19 and 22; earlier misses in record 042.
5. The top's balance and leaf trim run at SS on placement parasitics only (review CK-2, CK-5, CK-11); the 45 ps split limit is from one TT reading (record 029), not derived.
6. The top's 25 ps hold margin adds about 2,900 hold buffers at 4_cts (record 031 c).
7. Vt swaps of capture flops at 7_eco take the slice's FF hold from 11.0 to 6.2 ps (record 039; the same in record 053 e); a 10 ps hold floor did not route clean (record 040).
8. The build folder keeps stale global-route summaries and old 7_eco reports (records 031, 048).
9. Closed: review row UB-4 (record 046 d).
10. The slice's release bars fail mutants, 23 of 30 against 26 (review RV-2, M1-M6, M11, M12): the survivors are power-only clock-gate enables that no port-level test can catch, which sign-off's proof does not replace (at patience 10 neither, record 053 d); the clock-gate bench that catches them does not count at a release, and bound into the design's bench it fails the design check (record 049 k). So `make signoff` exits 1. The top passes by its own bench (26 of 30).
11. The resizer cannot repair setup on a routed database (RSZ-0074, record 008): the ECO repairs setup by Vt swaps only.
12. Closed: flow comments give reasons and cite records.
13. Release 1.0 (fa9a4d9, record 048) carries one listed miss (item 19) and three checks weaker than the specification (items 22-24); its run went on from 3929f3e to fa9a4d9 in one clone.
14. Model and RTL differ on a VL field above 256 and on CREDIT_DEPTH after a write of 0; credits returned after a reset need an integration rule (review I1-I4).
15. The top has 33,224 cells without buffers against the limits' 32,000 estimate (DR-11; specification 8.8); sign-off's size check passes.
16. Probes must not use `report_checks -from` a top clock pin (record 045 c).
17. Closed: builds repeat from any checkout path (commit 7aeae70).
18. 7_eco repairs hold only where it misses (commit 037d31a); not yet through a detailed route (record 048 d).
19. Flat shift-mode hold at FF: release 1.0 -4.9 ps into slice 6 (record 048 e; review RV-1). Fixed by derated slice views, the ECO's input-port hold pass and the partial ECO route: the run of d5db0f0 meets flat hold at SS and FF in both modes (shift at FF +0.5 ps, func +3.8 ps; record 053 m).
20. 7_eco routes again only changed nets and nets with a wire end on a router worker edge inside a pin, each detailed route in its own process (record 050); in the run of d5db0f0: 57 nets, 0 markers, no whole-block route (record 053 m).
21. The derated views read hold up to about 15 ps worse than flat timing at FF (record 049 c, d): safe, at the cost of the top's port-pass buffers.
22. Core-clock skew is judged over every register clock pin since d5db0f0: flip-flops, lockup latches and both clock pins of every SRAM (specification 10.10); release 1.0's 80.8 ps is over flip-flops only. **Missed in the run of d5db0f0: 118.2 ps at SS and 104.1 ps at FF** (flip-flops alone 104.2 / 100.5 ps): 670 of the top's flip-flops come early (761.5 ps) and slice 4's clock pin late (its SRAMs to 879.7 ps) against the top's balance target of 821.2 ps; the slices' mean arrivals spread 32.8 ps and the top's own flip-flops 64.6 ps (record 053 m; `reports/timing/flat_timing_053.txt`). Not yet mended.
23. The staging SRAM's SS and FF views scale its TT view by the kit's flip-flop ratios (x 1.659 / x 0.650; specification 5.7) since 6b8c5a6, in place of a 10% derate: figures through the SRAMs at SS and FF are estimates. The slice of record 053 met them: SRAM reads +102.6 ps setup (SS), +141.0 ps hold (FF); SRAM inputs +204.8 ps setup (SS), +18.8 ps hold (FF) (scratch on its 7_eco, record 053 g).
24. The `scan_in` proof (timing constraints 4.1) runs on both levels' final netlists in `make signoff` since 7b1a4f5; release 1.0's netlists were not proved. In the run of d5db0f0 it passed on both 7_eco netlists, and the spoiled inputs failed it (record 053 m; `reports/scan/scanfunc_053.txt`).
25. The four-state benches hold `rst_n` low for 4 edges, one short of the specification's 5 cycles (10.2).
26. The top's 7_eco in the run of d5db0f0 ends with hold at FF -0.1 ps in the flow's closing report (record 053 m), after its hold pass left no miss by its own reading; sign-off's figure is not yet read.
27. signoff 1.6d stops a run given both `--release` and `--record`, so `make signoff` at d5db0f0 gave the top no sign-off (record 053 m). Since the commit after it, `make signoff` runs the top's release bars alone (`signoff-release-top`), compared with the committed record; `make signoff-run-top` writes the record in a run of its own.

## 6. Commit of the figures

Release run of commit fa9a4d9 (record 048; RTL 6529632) unless a line names another run; the status, item 23 and the times of section 2 that name record 053 come from the release run of d5db0f0; earlier runs: the results.
