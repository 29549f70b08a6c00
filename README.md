# Astilbe-SSU

Segment store sequencer of a long-vector server core, ASAP7, 800 MHz: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and written as lines against store-queue credits. Eight hardened slices `ssu_slice` (one lane, four staging SRAMs each) under `ssu_top`; MERGE_PORTS = 4.

<img src="doc/pictures/ssu_top_7_eco.png" width="400" alt="ssu_top, 7_eco">

*Routed top (7_eco), release run of fa9a4d9 (record 048): slices 0-3 south, 4-7 north, east end right.*

**Status: release 1.0 is commit fa9a4d9 (its release run, record 048): SIGNOFF PASS at both levels (slice 28 checks, top 29), not signed off in full: the own checks miss flat hold in shift mode at FF by 4.9 ps (item 19), and three of its checks judged less than the specification asks (items 22-24: skew over flip-flops only, the staging SRAM at SS and FF on its TT view with 10%, the `scan_in` proof not run on its final netlists). Release 1.1 is not marked. Its release run, `make signoff` from an empty build folder at commit d5db0f0 (those three checks restored, record 053), began 2026-12-26 12:01 UTC and has not ended; the runs of c2b74cf, 72d6518 and 7f2f1ec were stopped (records 051, 052). The slice's release bars fail its mutants check (item 10), so `make signoff` will exit 1. The figures below are release 1.0's; those marked (est.) rest on the staging SRAM's typical-only model.**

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
| `make test` | CI: model, four-state, sign-off function and early checks | 524 s (60e64a7, THREADS 4, clean clone, empty HOME) |
| `make slice-final` | slice to 7_eco and GDS | 33 min (df85e2a; record 042) |
| `make slice-views` | slice LEF and Liberty | 1.4 min (record 042) |
| `make top-final` | top to 7_eco and GDS | 2 h 13 min (record 042); 7_eco alone 2 h 31 min (record 048) |
| `make signoff-run-slice`, `-top` | sign-off, recorded (the top with `--release`) | 18 min; 2 h 11 min (record 048) |
| `make signoff-release-slice` | the slice's release bars, a run of their own | 751 s; SIGNOFF FAIL on mutants, 23 of 30 (record 051 d) |
| `make checks` | own checks over the hierarchy | 1 h 35 min (record 048) |
| `make handoff` | hand-off, checked | 18 min (record 048) |
| `make signoff` | all, in three phases | 5 h 8 min in series (record 042); 4 h 45 min from the top's 6_final (record 048); from empty, more than 6 h on this machine (record 051 a) |

`make signoff` runs `make checks-scanfunc` (the `scan_in` proof on both levels' final netlists) since commit 7b1a4f5. Also `make vectors`. On 15 cores.

## 3. Closed

- Both levels SIGNOFF PASS with `--record` in one `make signoff` from a clean clone (record 048).
- Routing: 0 markers, DRC and LVS pass at both levels; the top's clock tree is a structure (specification 10.9).
- Function: 12 bench runs at RTL and gate level, coverage above 99%, mutants, four-state simulation.
- The top's levels check with the slice's GDS under its macro: PASS on release 1.0's databases (record 049 j).
- Items 2, 9, 12, 17 (section 5).

## 4. Repository

`doc/`: specification, interface, integration guide, review table, results (by run; this README in full: section 12). `runs/`: run records. Also `rtl/`, `tb/`, `flow/`, `constraints/`, `checks/`, `reports/`.

## 5. Open items

1. Useful skew: a clock buffer on `uop_ready_reg` and one on its scan input stand (SI hold +30.4 ps; record 048 d), as placement puts the micro-op buffer's control 216 um from its port (record 044); a region would remove them.
2. Closed: chain tails end near their `scan_out` ports (commit 3929f3e); every `scan_out` path met (record 048 e).
3. Port-budget readings (review RV-5): stages read the SDC before their parasitics, or its loads after the SPEF, and disagreed with sign-off (-47.6 ps, record 042; -18.5 ps against +20.1 ps, record 050). Since c2b74cf, 7_eco and the closing reports read extraction, SDC, then the SPEF again; agreement at the top awaits the release run of d5db0f0 (record 053).
4. Flat readings: section 1, item 19; earlier, df85e2a missed setup (-10.4 ps) and skew (109.9 ps; record 042).
5. Balance and leaf trim run at SS on placement parasitics only (review CK-2, CK-5, CK-11 open; leaves 27 ps apart, record 044); the 45 ps split limit is from one TT reading (record 029), not derived.
6. The top's 25 ps hold margin adds about 2,900 hold buffers at 4_cts (record 031 c).
7. The slice's FF hold falls at 7_eco from 11.3 to 6.5 ps with Vt swaps of capture flops (record 039); a 10 ps hold floor ended at 269 markers, not landed (record 040).
8. The build folder keeps stale global-route summaries (record 031) and an old 7_eco's DRC report and logs (record 048).
9. Closed: review row UB-4 (record 046 d).
10. The slice's release bars fail mutants (review RV-2): 23 of 30 by its own bench in the release run of c2b74cf (bar 26; record 051 d); the clock-gate extra bench catches more but does not count at a release, and binding it into the design's bench fails the design check (bench/inside; record 049 k). The survivors are gate enables that change no output (review M1-M5, M11), M6, and survivor 30 (M12, by reading only). Sign-off's time-out raised fivefold (patience 10) replaces none of them (record 053 d). The top passes by its own bench (26 of 30).
11. The resizer cannot repair setup on a routed database (RSZ-0074, record 008): the ECO repairs setup by own Vt swaps only.
12. Closed: the flow's comments give reasons and cite records; their content stamps change, so the next build redoes both levels.
13. Release 1.0 carries one listed miss (item 19) and three checks weaker than the specification (items 22-24); its run began at 3929f3e and went on at fa9a4d9 in one clone, not one pass from an empty folder (record 048). The release runs of df85e2a (top SIGNOFF FAIL, record 042) and 7aeae70 (stopped, record 047 a) do not stand.
14. Model and RTL differ on a VL field above 256 and on CREDIT_DEPTH after a write of 0; credits returned after a reset need an integration rule (review I1-I4).
15. The top has 33,224 cells without buffers against 16,000 estimated and the limits' 32,000 (DR-11; specification 8.8); sign-off's size check passes.
16. Probes must not use `report_checks -from` a top clock pin (28 min, no output; record 045 c).
17. Closed: builds repeat from any checkout path since commit 7aeae70 (record 046 c).
18. 7_eco repairs hold only where it misses since commit 037d31a (7 buffers by a probe, record 047 e); not yet through a detailed route, as fa9a4d9 had no hold miss at 7_eco (record 048 d).
19. Flat hold in shift mode at FF on release 1.0: -4.9 ps, inputs into slice 6 (record 048 e), where sign-off through the views read +17.3 ps. Causes (review RV-1, record 049): views without the SDC's derates (12-42 ps), port paths 24-29 ps worse in shift mode than in func mode (where alone the flow repairs), the ECO's whole-block route. Fixed since c2b74cf/72d6518 by derated views, the ECO's input-port hold pass and the partial ECO route; on release 1.0's 6_final (scratch) the own flat check then met every limit (hold +6.2 ps at FF both modes, setup +9.0 ps; record 052 b). Not yet shown by a release run.
20. 7_eco routes again only the changed nets and those whose wire ends on a router worker edge inside a pin (the cause of the DRT-1231 stops), each detailed route in its own OpenROAD process (the router keeps stale markers within one); the whole-block route is the last fallback (record 050). Scratch on release 1.0's 6_final with the port pass: 117 nets, 0 markers, 57 min, setup +20.0 ps, worst slew 302.6 ps (record 052 b). Not yet through a release run.
21. The derated views read hold up to about 15 ps worse than flat timing at FF: behind the slice's root clock gate the model's constraints stand up to 7.9 ps above the timer's path, and hold takes a 40 ps clock slew at the clock pin (record 049 c, d). Safe, at the cost of the top's port-pass buffers (64 on the release run's 6_final, record 049 l).
22. Core-clock skew is judged over every register clock pin since commit d5db0f0: flip-flops, lockup latches and both clock pins of each staging SRAM (specification 10.10; checks/README.md). Before, the own check judged flip-flops only and printed the SRAMs' `rclk` pins as information: OpenSTA's `all_registers -clock_pins` gives no `wclk`. Release 1.0's 80.8 ps is over flip-flops; record 052 b read 84.3 ps over flip-flops and 98.3 ps with the `rclk` pins, so the criterion has under 2 ps to spare there. The first all-sinks figure comes from the release run of d5db0f0 (record 053).
23. The staging SRAM has a TT Liberty only. Since commit 6b8c5a6 its SS and FF views are the TT view scaled by the kit's own flip-flop ratios, x 1.659 at SS and x 0.650 at FF, with setup and hold x 1.659 at SS and kept at FF (specification 5.7); until then the SDC derated it 10%. Timing through the SRAMs at SS and FF stays an estimate: the model is scaled, not characterised. The own flat check gives the SRAM read and input paths' worst slack at SS and FF (records from 053).
24. The `scan_in` proof (timing constraints 4.1) last ran on final netlists on pass A's; release 1.0 (chain tails moved, SI hold buffers, ECO routes) was not proved. `make signoff` runs it on both levels' final netlists since commit 7b1a4f5 and fails when it fails; CI runs it on the synthesised netlists only, which are not stitched.
25. The four-state benches hold `rst_n` low for 4 edges, one short of the specification's least of 5 cycles (10.2).

## 6. Commit of the figures

Release run of commit fa9a4d9 (record 048; RTL 6529632) unless a line names another run; earlier runs: the results.
