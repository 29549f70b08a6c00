# Astilbe-SSU

Segment store sequencer of a long-vector server core, ASAP7, 800 MHz: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and written as lines against store-queue credits. Eight hardened slices `ssu_slice` (one lane, four staging SRAMs each) under `ssu_top`; MERGE_PORTS = 4.

<img src="doc/pictures/ssu_top_7_eco_054.png" width="400" alt="ssu_top, 7_eco">

*Routed top (7_eco), run of 6a05ad8 (record 054): slices 0-3 south, 4-7 north, east end right.*

**Status.** Not signed off. Run of commit 6a05ad8 (record 054): `make signoff` in the clone that built the release run of d5db0f0 (record 053), its build folder kept; by the stages' content stamps only the slice's 7_eco (which wrote the same database, byte for byte), the top's 7_eco and every step after them ran again. No run from an empty folder has been made at this commit. Slice: SIGNOFF PASS, 28 checks; its release bars fail mutants, 23 of 30 (item 10), so `make signoff` exits 1. Top: release bars SIGNOFF FAIL with 29 checks passed: `levels` fails since the slice's release bars fail (item 10), and `record` fails on power, 137.01 mW against release 1.0's recorded 25.126 mW (item 29); setup +18.7 ps, hold +9.2 ps (FF). Own checks over the hierarchy: every limit met (timing, figures, power, IR, scan flush, `scan_in` proof); **core-clock skew over every register clock pin 87.4 ps at SS and 87.1 ps at FF, met** (limit 100 ps; item 22). (est.) marks figures that rest on the staging SRAM's corner model (item 23). Release 1.0 (commit fa9a4d9, record 048) stays the last marked release; its table is in the results, section 12.

## 1. Targets and figures

Run of commit 6a05ad8 (record 054): `make signoff`, THREADS 8, signoff 1.6d, RTL 6529632, stages kept from record 053 where their inputs' content had not changed (status). Methods: "sign-off" = the top's release bars (`signoff run --release`) and the slice's whole run (`--record`), "checks" = `make checks`, "bench" = the sign-off bench, "flow" = stage reports.

| target (source) | measured | method | state |
|---|---|---|---|
| setup at SS, 5% OCV, both modes (Exit) | slice +4.36 ps (est.); top +18.7 ps (SS) (est.); flat +9.8 ps (est.) | sign-off; checks | met (estimates: SRAM corner model) |
| hold at SS and FF, both modes (Exit) | slice +6.20 ps (FF, est.); top +9.2 ps (FF), +36.7 ps (SS) (est.); flat +6.2 ps at FF in func and shift, +22.4 ps at SS (est.) | sign-off; checks | met (estimates) |
| SRAM paths at SS and FF (Exit; spec. 5.7) | reads +102.6 ps setup (SS), +141.0 ps hold (FF); inputs +204.8 ps setup (SS), +18.8 ps hold (FF) (est.) | checks | met (estimates) |
| uncertainty 35 / 8 ps (Exit) | in both SDCs | sign-off sdc | met |
| slice utilisation 54% at RTL freeze (Exit) | 54.05% | checks; sign-off goals | met |
| channels at most 12 um (Exit) | 8.004 um | checks | met |
| SLVT at most 32% a level (Exit) | 2.07% slice, 12.34% top | checks | met |
| static IR under 3% at 1.25 x peak (Exit) | 2.610% VDD, 1.989% VSS (top at pins + slice) | checks; sign-off ir | met |
| core-clock skew at most 100 ps over every register clock pin (Exit; spec. 10.10) | 87.4 ps (SS), 87.1 ps (FF) over 29,876 flip-flops, 8 lockup latches and 64 SRAM clock pins | checks | met |
| port-register skew 62.5 ps, clock slew 60 ps (sign-off) | 42.1 ps (FF); 51.6 ps (TT) | sign-off clocks | met |
| idle power at most 15% of peak (Exit) | 5.53% (TT, standard cells) | checks | met |
| MBIST passes, finds a fault, final netlist (Exit) | both levels | sign-off gatesim | met |
| latency at most 9 cycles (Risks) | 9 cycles | bench | met |
| contiguous: 64 cycles + latency (req. 1) | 70 cycles | bench | met |
| scattered: 256 cycles + latency (req. 1) | 261 cycles | bench | met |
| misaligned: 65 lines + latency (plan 7) | 70 cycles | bench | met |
| merge ports 4, 2-4 accepted (req. 3) | 4 | bench | met |
| cells: slice 25,000, top 16,000, block 216,000 (req. 3) | 25,771; 61,063; 267,231 (placed) | flow; sign-off | slice met; top over (DR-11) |
| outline about 2:1 (req. 7) | 1.860:1 | checks; sign-off goals | met |
| rows, pins, layers (req. 7) | 0 markers; DRC, LVS pass | flow; sign-off routing, drc, lvs | met |
| slew 320 ps, capacitance (sign-off electrical) | 303.9 ps (top, SS); 20.12 of 23.04 fF | sign-off electrical | met |
| one grid from M9 bumps at 50 um (req. 8) | 10 x 5 bumps | sign-off grid | met |
| 2 mW a staging SRAM (req. 8) | 64 mW for 32 | checks; sign-off power | met |
| I/O budgets 500 / 680 / 560 ps (req. 6) | every port path met | sign-off slack; checks | met |
| function: 12 bench runs, coverage, mutants (req. 1, 2) | pass; lines 99.8%; mutants: top 86.7%, slice 76.7% (bar 85%) | bench, coverage, mutants | slice mutants missed (item 10) |
| sign-off verdict, both levels (Exit) | slice SIGNOFF PASS (28 checks), release bars FAIL (mutants); top release bars FAIL (29 pass; levels, record: items 10, 29) | sign-off | not signed off |
| own checks over the hierarchy | status 0: timing, figures, power, IR, scan flush and the `scan_in` proof | checks | met |
| `scan_in` func-mode exception by proof on the final netlists (timing constraints 4.1) | passed on both levels' 7_eco netlists; the spoiled inputs fail it | checks-scanfunc (in `make signoff`) | met |

## 2. Build and test

Tools on PATH: `signoff` (the sign-off; only SIGNOFF PASS is signed off), `yosys` 0.69 (with read_slang), `openroad` and `sta` (OpenROAD 26Q2), `verilator` 5.046, Icarus 13, `tclsh`, `klayout`, `python3` 3.11, GNU make, ASAP7 at `$FLOW_HOME/platforms/asap7`. Builds go to `build/`; a stage reruns when its inputs' content changes; `THREADS` (default 8) is pinned.

| command | what | time (run) |
|---|---|---|
| `make test` | CI: model, four-state, sign-off function and early checks | 572 s (b7993ad, THREADS 4, clean clone, empty HOME) |
| `make slice-final` | slice to 7_eco and GDS | 63 min from empty (record 053 e) |
| `make slice-views` | slice LEF and Liberty, three corners side by side | 145 s (record 053 f) |
| `make top-final` | top to 7_eco and GDS | 4 h 41 min from empty beside the slice's sign-off (record 053 m); its 7_eco alone 1 h 39 min (record 054 c) |
| `make signoff-run-slice`, `-top` | whole sign-off, recorded | slice 930 s (record 054 b); top killed for memory beside phase 3 (record 054 e); release 1.0: 2 h 11 min (record 048) |
| `make signoff-release-top` | the top's release bars (in `make signoff`) | 2 h 42 min beside phase 3; SIGNOFF FAIL (levels, record) (record 054 g) |
| `make signoff-release-slice` | the slice's release bars, a run of their own | 905 s; SIGNOFF FAIL on mutants, 23 of 30 (record 054 b) |
| `make checks` | own checks over the hierarchy | 6,632 s beside the top's sign-off and the hand-off (record 054 d) |
| `make handoff` | hand-off, checked | 4,809 s beside the top's sign-off (record 054 d) |
| `make signoff` | all, in three phases (steps side by side: mk/signoff.sh) | from empty about 6.5 h here (phase 1 63 min and top-final 4 h 41 min in record 053); with the stages kept, 1 h 43 min to the end of top-final, then phase 3 (record 054) |

`make signoff` also runs `make checks-scanfunc`, the `scan_in` proof on both levels' final netlists. Also `make vectors`. On 15 cores.

## 3. Closed

- Routing: 0 markers, DRC and LVS pass at both levels; the top's clock tree is a structure (specification 10.9) and its window is set on the routed database (10.9 g).
- Core-clock skew over every register clock pin, the staging SRAM timed at SS and FF by a derived corner model, and the `scan_in` proof on the final netlists: each judged in `make signoff` and met in the run of 6a05ad8 (items 22-24).
- Function: 12 bench runs at RTL and gate level, coverage above 99%, four-state simulation.
- The top's levels check with the slice's GDS under its macro: PASS on release 1.0's databases (record 049 j).
- Items 2, 9, 12, 17, 19, 26, 27 (section 5).

## 4. Repository

`doc/`: specification, interface, integration guide, review table, results (by run; release 1.0's README in full: section 12; the run of d5db0f0: section 13; the run of 6a05ad8: section 14). `runs/`: run records. Also `rtl/`, `tb/`, `flow/`, `constraints/`, `checks/`, `reports/`.

## 5. Open items

1. Useful skew: no clock buffer of the ECO's useful-skew pass stands in the run of 6a05ad8 (record 054 c: the clock window padded the micro-op buffer's early leaves); release 1.0 had one on `uop_ready_reg` and one on its scan input (record 048 d).
2. Closed: chain tails end near their `scan_out` ports (commit 3929f3e, record 048 e).
3. Port-budget readings (review RV-5): 7_eco and the closing reports read extraction, the SDC, then the SPEF again since c2b74cf. The clock window pads leaves after the SDC is read, so the 7_eco repairs use the port budgets' reference register of 6_final; the closing report and sign-off read the SDC again (record 054 c, d: closing report +20.0 ps setup, sign-off +18.7 ps).
4. Flat readings: none missed in the run of 6a05ad8 (record 054 d); earlier misses in records 042, 048 and 053.
5. The top's balance and leaf trim run at SS on placement parasitics only (review CK-2, CK-5, CK-11); the 45 ps split limit is from one TT reading (record 029), not derived.
6. The top's 25 ps hold margin adds about 2,900 hold buffers at 4_cts (record 031 c).
7. Vt swaps of capture flops at 7_eco take the slice's FF hold from 11.0 to 6.2 ps (record 039; the same in record 053 e); a 10 ps hold floor did not route clean (record 040).
8. The build folder keeps stale global-route summaries and old 7_eco reports (records 031, 048).
9. Closed: review row UB-4 (record 046 d).
10. The slice's release bars fail mutants, 23 of 30 against 26 (review RV-2, M1-M6, M11, M12): the survivors are power-only clock-gate enables that no port-level test can catch, which sign-off's proof does not replace (at patience 10 neither, record 053 d); the clock-gate bench that catches them does not count at a release, and bound into the design's bench it fails the design check (record 049 k). So `make signoff` exits 1. The top passes by its own bench (26 of 30).
11. The resizer cannot repair setup on a routed database (RSZ-0074, record 008): the ECO repairs setup by Vt swaps only.
12. Closed: flow comments give reasons and cite records.
13. Release 1.0 (fa9a4d9, record 048) carries one listed miss (item 19) and three checks weaker than the specification (items 22-24); its run went on from 3929f3e to fa9a4d9 in one clone. The run of 6a05ad8 went on from the run of d5db0f0 in one clone too (status).
14. Model and RTL differ on a VL field above 256 and on CREDIT_DEPTH after a write of 0; credits returned after a reset need an integration rule (review I1-I4).
15. The top has 33,225 cells without buffers against the limits' 32,000 estimate (DR-11; specification 8.8); sign-off's size check passes.
16. Probes must not use `report_checks -from` a top clock pin (record 045 c).
17. Closed: builds repeat from any checkout path (commit 7aeae70).
18. 7_eco repairs hold only where it misses (commit 037d31a): 35 hold cells through the partial route in record 053, none needed in record 054.
19. Closed: flat shift-mode hold at FF (release 1.0 -4.9 ps into slice 6, record 048 e; review RV-1), mended by derated slice views, the ECO's input-port hold pass and the partial ECO route; +6.2 ps at FF in both modes in the run of 6a05ad8 (record 054 d).
20. 7_eco routes again only changed nets and nets with a wire end on a router worker edge inside a pin, each detailed route in its own process (record 050); in the run of 6a05ad8: 227 nets (the clock window's among them), 152, 122, 117, 0 markers, no whole-block route (record 054 c).
21. The derated views read hold up to about 15 ps worse than flat timing at FF (record 049 c, d): safe, at the cost of the top's port-pass buffers.
22. Core-clock skew over every register clock pin (flip-flops, lockup latches and both clock pins of every SRAM; specification 10.10): met in the run of 6a05ad8, 87.4 ps at SS and 87.1 ps at FF (flip-flops alone 73.4 / 83.5 ps; record 054 d, `reports/timing/flat_timing_054.txt`). The run of d5db0f0 missed it (118.2 / 104.1 ps, record 053 m): 4_cts balances the top's late (derated) arrivals against the slices' nominal insertion, and still does (specification 10.9 e, f); the clock window at 7_eco (10.9 g) corrects it on the routed database, padding 88 of the top's leaves with 133 buffers (record 054 c). The window's slice offsets (15.7 / 7.5 ps latest, 27.2 / 13.1 ps earliest, SS / FF) are the flat check's readings of the run of d5db0f0, not derived: a new slice needs them read again, else the step's estimate is off by as much.
23. The staging SRAM's SS and FF views scale its TT view by the kit's flip-flop ratios (x 1.659 / x 0.650; specification 5.7) since 6b8c5a6, in place of a 10% derate: figures through the SRAMs at SS and FF are estimates, marked (est.) in section 1. Met in the run of 6a05ad8 (flat check, record 054 d): SRAM reads +102.6 ps setup (SS), +141.0 ps hold (FF); SRAM inputs +204.8 ps setup (SS), +18.8 ps hold (FF).
24. The `scan_in` proof (timing constraints 4.1) runs on both levels' final netlists in `make signoff` since 7b1a4f5; release 1.0's netlists were not proved. In the run of 6a05ad8 it passed on both 7_eco netlists, and the spoiled inputs failed it (record 054 d; `reports/scan/scanfunc_054.txt`).
25. The four-state benches hold `rst_n` low for 4 edges, one short of the specification's 5 cycles (10.2).
26. Closed: the top's 7_eco of the run of d5db0f0 ended at -0.1 ps hold at FF (record 053 m); in the run of 6a05ad8 it ends at +9.2 ps with no hold cell (record 054 c), and sign-off reads +9.2 ps.
27. Closed: signoff 1.6d stops a run given both `--release` and `--record`, so `make signoff` at d5db0f0 gave the top no sign-off (record 053 m). Since a723cf2 `make signoff` runs the top's release bars alone (`signoff-release-top`), compared with the committed record, and `make signoff-run-top` writes the record in a run of its own. In record 054 the release bars ran (g); the recorded run was killed for memory (e).
28. The run of 6a05ad8 kept the stages of the run of d5db0f0 whose inputs' content had not changed (status); the repeat of the slice's 7_eco gave the same database byte for byte, but the top's stages were not run again from an empty folder at this commit (about 6.5 h here).
29. The top's `record` check compares with `runs/signoff.csv`, whose top row is release 1.0's (record 048): power 25.126 mW there, 137.01 mW in the run of 6a05ad8, where sign-off's power counts each slice with the 13.92 mW of its own run (111.32 mW for eight; the top's own 25.69 mW). The top's whole recorded run was killed for memory (record 054 e); a run of the power check alone with `--record` (`signoff run signoff/ssu_top.toml --only power --record`, 767 s, record 054 i) renewed that figure to 137.011 mW. The row's other figures stay release 1.0's, within the check's tolerance of this run's (setup 11.0 against 18.7 ps, hold 17.3 against 9.2 ps: 2% of the period is 25 ps); the release bars have not been run against the renewed row.

## 6. Commit of the figures

Run of commit 6a05ad8 (record 054; RTL 6529632) unless a line names another run; times of section 2 that name record 053 come from the release run of d5db0f0; release 1.0's figures: the results, section 12; earlier runs: the results.
