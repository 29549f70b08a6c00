# Astilbe-SSU

The segment store sequencer of a long-vector server core: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and issued as line writes against store-queue credits. ASAP7, 800 MHz. Eight identical hardened slice partitions `ssu_slice` (one lane each, four 64 x 64 two-port staging SRAMs) under the top `ssu_top`.

Documents: the specification (`spec/ssu.md`), the review table (`docs/review.md`), the second plan review (`doc/design_review.rst`), the constraints and their budget split (`constraints/README.md`), the flow (`flow/README.md`), the model and bench (`model/README.md`).

## 1. Status

Figures below come from one pass, named "pass A": flow of commit 0e8aa8e (stages before 7_eco unchanged since b1be2b2 for the top and since 7170fc2 for the slice), THREADS=8, RTL of commit 10564a1, signoff 1.6d. Every figure names its run.

| item | state | run |
|---|---|---|
| Specification: interfaces, formats, registers, staging, grant protocol, pipeline, floorplan | written; the five cases of the second plan review settled (specification 14) | - |
| RTL, full size: 8 slices x 4 SRAMs (32 macros), 8 x 1,024-bit index buffers, MERGE_PORTS = 4 | complete; RTL freeze declared at commit 10564a1 (section 6) | - |
| Bench: 12 runs, self-checking against the model's per-byte write lists | all 12 pass (sign-off `bench`), RTL and gate level (`gatesim`) at both levels | 3.2, 3.5, 3.6 |
| Coverage (sign-off `coverage`) | both levels above 99% of lines and branches | 3.2 |
| Mutants (sign-off `mutants`) | top passes; slice 23 of 30 against 26: open (signoff/pending) | 3.2, 3.5 |
| Slice: clock tree, scan, routing, ECO, GDS, abstracts; whole sign-off run, func and shift | SIGNOFF OPEN: 26 checks pass, mutants open; setup +3.1 ps at SS after the ECO | 3.5 |
| Top: placement, clock tree, scan, routing (0 overflow, 0 DRC markers), ECO, GDS; whole sign-off run, func and shift | SIGNOFF OPEN: 27 checks pass; open (signoff/pending): setup -171.4 ps at SS, hold -5.1 ps at FF, clock port skew and slews, electrical | 3.6 |
| Own checks over the hierarchy: flat timing, skew, power at peak and idle, IR maps, level figures, chain flush | run on the pass A databases; misses listed in 3.7 and section 5 | 3.7 |
| ECO stage 7_eco | runs at both levels: own Vt swaps (slice 8, top 138), hold buffers and routing again at the top | 3.5, 3.6 |

The sign-off command (`signoff`) is the project's sign-off: only SIGNOFF PASS is signed off. Neither level is signed off.

## 2. Build and test

Tools the project needs, on PATH: `signoff` (the sign-off command), `yosys` 0.69 (read_slang built in), `openroad` and `sta` (OpenROAD 26Q2), `verilator` 5.046, `klayout` and its Python module, `python3` (3.11, standard library only), GNU make; the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

    make test            # the test command: model self-test, vectors and SRAM view checks, the own checks'
                         # CI part, the lock, sign-off design/bench/coverage/mutants, early checks, both levels
    make slice-final     # ssu_slice to its final database 7_eco.odb, 7_eco.gds and pictures (build/ssu_slice)
    make slice-views     # the slice's abstract LEF and Liberty (SS, TT, FF), one corner a session
    make top-final       # ssu_top to 7_eco.odb and 7_eco.gds with eight hardened slices (build/ssu_top)
    make checks          # own checks over the hierarchy on both final databases (checks/README.md)
    signoff run signoff/ssu_slice.toml -j 6 --record --out build/signoff/ssu_slice   # whole sign-off run
    signoff run signoff/ssu_top.toml -j 8 --record --out build/signoff/ssu_top
    make vectors         # regenerate the bench vectors from the reference model

`build/` is the build folder (not committed). A stage is redone when the content of its inputs changes. `THREADS` pins OpenROAD's thread count (default 8; pass A ran at 8). Times of pass A on 15 cores: slice to 7_eco 35 minutes, top from synthesis to 7_eco and GDS 2 hours 10 minutes (detailed route 50 minutes, the ECO's routing 40), slice whole sign-off 9 minutes, `make checks` about 40 minutes.

## 3. Figures

### 3.1 Cell counts at first synthesis and the MERGE_PORTS choice

Yosys, RVT and LVT at SS, flat per level, slice as a black box in the top (`build/*/reports/1_synth.area.rpt`; excerpts in `reports/place/`). RTL of commit 81c7646, flow of commit 3584b3a.

| level | estimate (requirements 3) | synthesis | placed (3_place, with repair buffers) |
|---|---|---|---|
| `ssu_slice` | 25,000 | 23,341 (2,952 flops) | 24,469 (3,638 buffers; 1,319 taps not counted) |
| `ssu_top`, MERGE_PORTS = 2 | 16,000 | 34,647 | - |
| `ssu_top`, MERGE_PORTS = 3 | 16,000 | 34,490 | - |
| `ssu_top`, MERGE_PORTS = 4 | 16,000 | 34,865 (6,142 flops) | 40,610 (8,248 buffers) |
| block, MERGE_PORTS = 4 | 216,000 | 221,593 | 236,362 |

MERGE_PORTS = 4. Across 2-4 the top moves by 375 cells (0.17% of the block); MERGE_PORTS = 3 is nearest 216,000 by that margin, which is below the spread of the mapper's results, so the count does not decide it and the planned 4 ports (requirements 1 and 3: contiguous throughput in proportion) stand. The requirements' premise that the merge ports move the size most does not hold for this structure: the top's size is fixed by the four 512-bit column port registers (2,048 flops), the open line and line-write registers (about 1,200), the eight address queues (1,176) and the plan-record pipeline, whatever the number of ports.

The top is 2.2 times its estimate and 9% over the 32,000 cells that its limits name as a ceiling (design review DR-11 counted 20,000-23,000 for the plan's structure); the block is 2.6% over 216,000 at synthesis and 9.4% as placed. Nothing was padded or cut.

### 3.2 Function (sign-off `--only design,bench,coverage,mutants -j 4`, commit 10564a1)

| check | ssu_slice | ssu_top |
|---|---|---|
| design | pass | pass |
| bench (12 runs) | pass (tested through the top's bench, all eight copies) | pass |
| coverage, lines / branches | 99.8% / 99.2% | 99.8% / 99.1% |
| mutants, all / control | 23 of 30 (bar 26): open (signoff/pending); 20 of 20 | 26 of 30; 19 of 20: pass |
| verdict | SIGNOFF PARTIAL (mutants open) | SIGNOFF PARTIAL |

Bench figures (`signoff run signoff/ssu_top.toml --only design,bench`): `bench_merge_ports` 4 (from CAP), `bench_latency_cycles` 9 (goal at most 9), `bench_contig_cycles` 70 (goal: 70 - 256/4 = 6 at most 9), `bench_scatter_cycles` 261 (goal at most 265), `bench_contig_misaligned_cycles` 70 (65 lines plus latency), `bench_busy_pct` 100 over the peak window.

### 3.3 Placement (func, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty, placement parasitics; pass A)

| level | die | utilisation | setup WNS / TNS | hold WNS (SS) | SLVT | global route |
|---|---|---|---|---|---|---|
| `ssu_slice` | 100.656 x 77.760 um | 54.2% | +19.0 ps / 0 | +59.1 ps | 0.2% | no overflow |
| `ssu_top` | 500.688 x 267.840 um (1.87:1), spine 100 um, east gap 20 um | 52.7% | +13.2 ps / 0 | +58.6 ps | 2.8% | no overflow; M2 40.4%, M4 28.5%, M7 1.6%; east mouth (8 um window) 81.0% mean, 100% most |

The top's spine went from the plan's 90 um to 100 um, and a 20 um gap now separates the last slice column from the east end: at 90 um and an 8 um gap the first global route of the top overflowed 8,087 times, all at the east mouth (flow of commit 7170fc2, reports/route/ssu_top_grt_probe_4_cts_gate_free.congestion.txt); pass A routes with none (DR-10). The east mouth still reads 81% of its tracks at placement, over the plan's 60% (plan 5), and routed clean. Pictures: `docs/pictures/ssu_slice_3_place.png`, `ssu_top_3_place.png`, `ssu_top_3_place_congestion.png`, both grids (`*_2_floorplan_grid.png`). Report excerpts: `reports/place/`.

### 3.4 Constraints

`signoff run signoff/ssu_slice.toml --early build/ssu_slice/1_synth.v` and the same for `ssu_top`: SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing (commit 3584b3a). The slice's port budgets (0.90 ns outside for `ctl_*`/`sub_*`/`bist_*`, 0.60 ns for lanes) and their derivation: `constraints/README.md`.

### 3.5 Slice, routed (`signoff run signoff/ssu_slice.toml -j 6 --record`, pass A)

| item | figure | limit or note |
|---|---|---|
| cells placed (logic cells) | 25,853 (20,829) | 50,000 planned, 75,000 at most (sign-off size) |
| utilisation | 56.5% routed; 52.4% at floorplan (synthesised cells) | 54% at RTL freeze (Exit): see 3.7 |
| ECO (stage 7_eco) | 8 Vt swaps (one AO22 R to L, seven input-capturing flops R to L), no new cell | own extraction: -3.6 ps before, +3.0 ps after |
| setup WNS, func, SS / TT / FF | +3.1 ps / +92.0 ps / +135.7 ps | 0 |
| setup at an output port, SS | +11.0 ps | 0 |
| hold WNS, func, SS / TT / FF | +34.0 / +18.0 / +10.1 ps | 0 |
| shift setup at SS | +4,623 ps | 0 |
| clock port skew (SS), tree slew (TT) | 40.3 ps, 26.6 ps | 62.5 ps, 60 ps |
| clock latency, skew over the slice's flops (own report, SS) | 454 ps mean, 70.4 ps | skew over the hierarchy: 3.7 |
| power at the peak window (TT), the SRAMs at 2 mW each from the limits (DR-13) | 14.55 mW | idle: 3.7 |
| static IR drop, slice alone, fed at its M6 pins | VDD 0.35% (2.47 mV), VSS 0.33% | 2.4% for top and slice together (3.7) |
| DRC (sign-off deck, 258 rules), LVS (traced), routing, antenna | pass, pass, pass, N/A (the kit has no antenna rules) | - |
| gatesim: 12 runs on the synthesised and the final netlist, three random starts and all ones | pass (MBIST passes and detects the injected fault on the final netlist) | - |
| equiv (2,953 registers proved), rtl, structure, crossings, sdc, constrained, exceptions, clocks, electrical | pass | - |
| mutants | 23 of 30 caught, bar 26 | open, signoff/pending |

Verdict: SIGNOFF OPEN (26 checks pass; open: mutants). Pictures: `docs/pictures/ssu_slice_7_eco.png`, `ssu_slice_7_eco_congestion.png`. Report excerpts: `reports/route/ssu_slice_7_eco.*`, `reports/signoff/ssu_slice_*.txt`. Figures are recorded in `runs/signoff.csv`.

### 3.6 Top, routed (pass A; sign-off `signoff run signoff/ssu_top.toml -j 8 --record`)

Flow figures (own extraction, func; reports/route/ssu_top_*.summary.txt, reports/cts/ssu_top_4_cts.summary.txt):

| stage | setup WNS / TNS (SS) | hold WNS SS / FF | clock latency mean (SS) | cells (buffers) | SLVT |
|---|---|---|---|---|---|
| 4_cts (placement parasitics) | -120.8 ps / -10.7 ns | +11.1 / +5.0 ps | 939 ps | 53,071 (20,720) | 4.0% |
| 5_route (global-route parasitics) | -194.3 ps / -19.4 ns | -26.7 / -53.5 ps | 1,029 ps | 54,784 (22,433) | 10.0% |
| 6_final (extracted) | -178.4 ps / -19.9 ns | -16.7 / -42.6 ps | 958 ps | 54,784 | 10.0% |
| 7_eco (extracted) | -167.9 ps / -19.7 ns | +22.7 / -5.1 ps | 959 ps | 54,956 (22,605) | 10.1% |

Detailed route: 0 DRC markers after 5_route and after the ECO's routing (1,052 nets routed again, one run). ECO: 138 Vt swaps, hold repair (172 new cells); the worst setup paths start at the `uop_valid` port (input delay 680 ps) and run to the west-end decode and stall logic through the spine: no Vt swap is left on them (reports/route/ssu_top_7_eco.paths.txt). Sign-off, whole run `signoff run signoff/ssu_top.toml -j 8 --record` (patience 4, 68 minutes): SIGNOFF FAIL, 25 checks pass; failed: structure, slack, clocks, electrical. A second whole run on the same databases, with the [[allow]] entries for structure and the pending rows (`signoff run signoff/ssu_top.toml -j 8 --out build/signoff/ssu_top_rerun`, commit 4994982, not recorded): SIGNOFF OPEN, 27 checks pass (structure and record among them); open: slack, clocks, electrical (reports/signoff/ssu_top_whole.txt).

| item | figure | limit or note |
|---|---|---|
| logic cells (buffers and ties aside); placed cells | 32,099; 54,956 | 32,000 planned, 48,000 at most (sign-off size) |
| setup WNS, func, SS / TT / FF | -171.4 ps (364 of 13,813 endpoints, TNS -20.1 ns) / -19.7 ps (9) / +64.7 ps | 0: miss (signoff/pending) |
| hold WNS, func, SS / TT / FF | +22.7 / +10.9 / -5.1 ps (one endpoint) | 0: miss at FF (signoff/pending) |
| shift: setup SS, hold SS / FF | +5,253 ps, +22.7 / -5.1 ps | 0: miss at FF |
| clock: mean arrival at SS, port-register skew, slew at TT | 959 ps, 120.3 ps (149 of 780 port registers over), 111.6 ps | 62.5 ps, 60 ps: miss (signoff/pending) |
| electrical at SS | 338 slew, 7 capacitance misses | miss (signoff/pending) |
| power at the peak window (TT), the top's own cells | 25.16 mW (clock 6.20 mW) | the slices' power comes from their views, which hold none: the own check of 3.7 gives the whole |
| static IR drop, top alone, from the 500 bump points | VDD 1.31% (9.2 mV at the east end), VSS 0.67% | 2.4% |
| DRC (258 rules), LVS (traced, 59,745 nets), routing, macros, grid | pass | - |
| gatesim: 12 runs on the synthesised and final netlists, random and all-ones starts | pass (MBIST passes and detects the injected fault on the final netlist) | - |
| equiv (6,142 registers proved), design, bench, coverage, mutants (26 of 30, control 19 of 20), rtl, crossings, sdc, constrained, exceptions, corners, parasitics, goals | pass | - |

Pictures: `docs/pictures/ssu_top_7_eco.png`, `ssu_top_7_eco_congestion.png`.

### 3.7 Own checks over the hierarchy (`make checks`, pass A databases; checks/README.md)

Checks code of commit 4d590a8; both levels' 7_eco databases with their own extraction; run folder build/checks/run_7_eco_7_eco; excerpts in `reports/timing/`, `reports/power/`, `reports/ir/`, `reports/figures/`, `reports/scan/` (`make checks-reports`). `make checks` ends with status 1: the timing limits below are not met.

| figure | pass A | limit (source) | state |
|---|---|---|---|
| flat setup WNS, func, SS (top and eight slices, each slice's SPEF by instance) | -135.0 ps (TNS -12.2 ns); worst `scan_in[13]` to `u_slice_3` SI pin, then `g_addr_q[0]` landing flop to `u_merge_plan.hit0_reg` -124.6 ps | >= 0 (Exit) | miss |
| flat setup WNS, shift, SS | +3,603.7 ps | >= 0 (Exit) | met |
| flat hold WNS, func, SS / FF | -26.5 / -25.4 ps | >= 0 (Exit) | miss |
| flat hold WNS, shift, SS / FF | -22.1 / -32.5 ps (chains' own pins: +22.7 / -5.1 ps) | >= 0 (Exit) | miss |
| core-clock skew over all flops of the hierarchy, func, SS / FF | 358.8 / 239.5 ps (earliest `u_slice_5` flops 788.5 ps, latest `g_addr_q[4]` landing flops 1,147.3 ps at SS) | <= 100 ps (Exit, DR-14) | miss |
| skew within a slice (worst of 8), over all slices' flops, of the top's own flops (SS) | 67.1, 117.4, 336.6 ps | - | - |
| standard-cell power, peak window (TT, bench activity on the gate-level netlists) | 76.76 mW (top 25.17 mW, slices 6.45 mW each); SRAMs 32 x 2 mW = 64 mW | - | - |
| standard-cell power, idle window | 2.445 mW: 3.19% of peak | <= 15% (Exit, requirements 9) | met |
| IR drop at peak, top at the slice pins + slice's own, VDD / VSS | 1.585% / 1.192% (top 1.233% + slice 0.352% for VDD) | <= 2.4% (plan 6) | met |
| IR drop at 1.25 x peak, VDD / VSS | 1.981% / 1.489% | < 3% (Exit) | met |
| SLVT share of cells, slice / top | 1.74% / 10.11% | <= 32% (Exit) | met |
| slice utilisation at floorplan (synthesised cells, taps, SRAMs over the core) / routed | 52.41% / 56.46% | 54% at RTL freeze (requirements 7; the judge reads it as at least 54% at floorplan) | miss as judged |
| widest channel between slices | 8.016 um | <= 12 um (requirements 7) | met |
| outline, aspect | 500.688 x 267.840 um, 1.869 | about 2:1 (requirements 7; read as 1.8-2.2) | met |
| scan: 40 chains traced (29,758 flops, 491-808 a chain, 8 lockup latches), flushed on the final netlists | 0 errors in 6,602 bits; a copy with one SI pin tied off fails trace and flush | - | met |

IR maps: `docs/pictures/ssu_top_7_eco_ir_{VDD,VSS}_x1p0.png`, `_x1p25.png`, and the slice's (`ssu_slice_7_eco_ir_*.png`). The top's worst VDD drop is at the east end (485.0, 122.9 um), where the merge and line-write logic draws most current.

## 4. Repository

`rtl/` (slice units in `rtl/slice/`, top units in `rtl/top/`), `tb/` (bench, SRAM model, fault package, vectors, unit benches), `model/` (reference model and vector generator), `spec/`, `constraints/`, `flow/` (Tcl library, per-block setup/floorplan/clock/eco, stages), `checks/` (own checks over the hierarchy), `views/` (SRAM power view generator and check), `signoff/` (sign-off configurations, pending rows and the locked limits), `runs/` (figures recorded by sign-off), `designs/`, `mk/`, `docs/` (review table, pictures), `reports/` (report excerpts behind the figures).

## 5. Open items and known weaknesses

1. Slice mutants: 23 of 30 caught against a bar of 26 (sign-off of 3.5; the top passes). Four of the seven survivors (5, 7, 8, 16) only keep the slice's root gate open: power, not function; 25, 29 and 30 are covered by the protocol (docs/review.md, "Known mutant survivors"). A bench check on the gate's enable would need the slice's internal names, which the gate-level runs (sign-off gatesim on the final netlists) do not have; no such test exists yet. Open in signoff/pending.
2. Top setup at SS misses: own extraction -167.9 ps (7_eco), sign-off -171.4 ps (364 of 13,813 endpoints), flat -135.0 ps. Three causes, from the paths (reports/route/ssu_top_7_eco.paths.txt, reports/timing/): the `uop_valid` port (680 ps input budget) to `uop_ready_reg` through the east end's stall terms and back across the spine; `scan_in` ports to the slices' first SI pins in func mode, timed because the slice's view carries the SI arc (the SI pins are unused with `scan_en` = 0, but no proof or assertion exists, so no false path is set); and `g_addr_q` landing flops to `u_merge_plan.hit0_reg`, where the clock tree (item 4) gives 130 ps of skew against the path. The ECO's 138 Vt swaps left no swappable cell on the 50 worst paths.
3. Top hold: sign-off -5.1 ps at FF (one endpoint, `land_q[41]` to `land_q[22]` SI, func and shift); flat -26.5 ps (SS) and -25.4 ps (FF) func, -22.1 / -32.5 ps shift. The ECO's hold repair stopped with RSZ-0064 (unable to repair all within margin).
4. Clock tree over the hierarchy (DR-14): skew over all flops 358.8 ps at SS against 100 ps (3.7). The top's datapath tree is a 9-level H-tree of BUFx12 under the centred gate (about 45 ps a level at SS), its mean latency 959 ps; 229 address-queue landing flops hang on leaf buffers up to 320 um from their branch (clkbuf_leaf_0_clk_dp, 132.7 ps at FF), and the slices' flops (788-906 ps at SS, mean 854 ps, flat check) arrive about 100 ps before the top's (811-1,147 ps, mean 958 ps). Next: re-parent far leaves to the nearest last-level branch, fewer levels under the gate, slice pin arrival set to the top's mean latency minus the slice's own 454 ps.
5. Top electrical at sign-off: 338 slew misses at SS (worst `col_data[1621]_reg/D`, 460 ps against 320 ps), 7 capacitance misses (28.7 fF against 23.04 fF at `_41162_/Y`), 8-11 clock-leaf input slews at TT and FF (345 ps). The flow's electrical repair runs on placement and global-route parasitics; the ECO stage repairs no slew or capacitance, since the resizer cannot run setup or design repair on the routed database (item 8).
6. The slice's views for the top come from 6_final, not 7_eco (Makefile, SLICE_VIEW_STAGE): the slice's ECO swapped the Vt of eight cells, seven of them flops that capture `ctl_desc_valid`, so the views' setup at that input is the slower one. Flat timing (3.7) reads both final netlists.
7. Slice utilisation: 52.4% at floorplan and 56.5% routed against the 54% of requirements 7 at RTL freeze (3.7); the slice outline was not resized.
8. ECO stage: OpenROAD's resizer cannot repair setup on the routed database here (signal 11 in the global router's callbacks from dbInst::swapMaster; after a fresh global route, RSZ-0074), so setup is repaired by the stage's own Vt swaps only; no buffering, sizing across footprints or slew repair. Hold buffers route again with a full detailed_route (40 minutes at the top). The stage's retry after DRT-1231 (a pin without access point, seen on the slice with 41 hold buffers in a scratch run) has not run in pass A.
9. The east mouth reads 81% of its tracks at placement (8 um window east of the last slice column), over the plan's 60% (plan 5); the top routed with no overflow and no DRC marker. The spine is 100 um, 10 um over the plan's estimate (DR-10).
10. Top whole sign-off run of 3.6: `structure` failed on 11 constant outputs and 12 unread inputs that the specification fixes (lw_addr[5:0], st_data[31:27]; uop_data[127:116]); they are now listed under [[allow]] with their sections, and `signoff run signoff/ssu_top.toml --only structure` passes (build/signoff/top_structure, commit 9ffacd6), as does the second whole run of 3.6 (SIGNOFF OPEN).
11. The bench compares line writes per byte against the model (order kept, nothing lost, nothing outside the mask) and counts lines exactly only where the count is fixed; it does not compare the exact line-write sequence of stall-free runs.
12. The flow's own `sink_skew_ps` at the top (764 ps in 7_eco) counts the slices' clock pins with the top's flops; the skew of flops over the hierarchy is the flat figure of 3.7.
13. Pass A's 7_eco (commit 0e8aa8e) passed the detailed route's command to `tee` in braces, unsubstituted: the DRC report went to a file named `$drc` in the working folder (empty) and the stage's `router_drc_markers` read 0 from a missing file. The router's own log reads 0 violations at its last iteration (build/ssu_top/logs/7_eco.log, DRT-0199), and sign-off's routing and DRC checks pass on the result. Commit db35a51 passes the command as a list and stops when the report is missing; `make` from it runs 7_eco again at both levels, which pass A has not done. The routing stages' `ssu_drc_count` (flow/lib/route.tcl) still reads a missing report as 0.

## 6. RTL freeze

RTL freeze is declared at commit 10564a1: `rtl/` has not changed since, and pass A (sections 3.5-3.7) runs on it. Coverage at freeze: 99.8% of lines and 99.2% / 99.1% of branches (slice / top, run of 3.2). No run of pass A calls for an RTL change that this pass could show to be needed: the top's setup misses (3.6) are port budgets and clock skew, and the slice's mutant survivors (item 1) are answered by tests, not by the design. From here an RTL change names its reason in its commit: a report, a review finding or a failing test.
