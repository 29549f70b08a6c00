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
| Top: placement, clock tree, scan, routing (0 overflow, 0 DRC markers), ECO, GDS; whole sign-off run, func and shift | routed and streamed; sign-off: see 3.6 | 3.6 |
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
| `ssu_slice` | 100.656 x 77.760 um | 56.4% | +19.0 ps / 0 | +59.1 ps | 1.3% | no overflow |
| `ssu_top` | 500.688 x 267.840 um (1.87:1), spine 100 um, east gap 20 um | 52.7% | +13.2 ps / 0 | +58.6 ps | 2.8% | no overflow; M2 40.4%, M4 28.5%, M7 1.6%; east mouth (8 um window) 81.0% mean, 100% most |

The top's spine went from the plan's 90 um to 100 um, and a 20 um gap now separates the last slice column from the east end: at 90 um and an 8 um gap the first global route of the top overflowed 8,087 times, all at the east mouth (flow of commit 7170fc2, reports/route/ssu_top_grt_probe_4_cts_gate_free.congestion.txt); pass A routes with none (DR-10). The east mouth still reads 81% of its tracks at placement, over the plan's 60% (plan 5), and routed clean. Pictures: `docs/pictures/ssu_slice_3_place.png` (earlier run), `ssu_top_3_place.png`, `ssu_top_3_place_congestion.png`, both grids (`*_2_floorplan_grid.png`). Report excerpts: `reports/place/`.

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

Detailed route: 0 DRC markers after 5_route and after the ECO's routing (1,052 nets routed again, one run). ECO: 138 Vt swaps, hold repair (172 new cells); the worst setup paths start at the `uop_valid` port (input delay 680 ps) and run to the west-end decode and stall logic through the spine: no Vt swap is left on them (reports/route/ssu_top_7_eco.paths.txt). Sign-off: TOP_SIGNOFF_ROWS

Pictures: `docs/pictures/ssu_top_7_eco.png`, `ssu_top_7_eco_congestion.png`.

### 3.7 Own checks over the hierarchy (`make checks`, pass A databases; checks/README.md)

OWN_CHECKS_ROWS

## 4. Repository

`rtl/` (slice units in `rtl/slice/`, top units in `rtl/top/`), `tb/` (bench, SRAM model, fault package, vectors, unit benches), `model/` (reference model and vector generator), `spec/`, `constraints/`, `flow/` (Tcl library, per-block setup/floorplan/clock/eco), `views/` (SRAM power view generator and check), `signoff/` (sign-off configurations and the locked limits), `designs/`, `mk/`, `docs/`, `reports/` (report excerpts behind the figures).

## 5. Open items and known weaknesses

1. Slice mutants: 23 of 30 caught against a bar of 26 (run of 3.2). Of the seven survivors five are clock-gate enable or wake terms whose only effect is power, one changes a byte that zero-extension always clears, and one clears state already clear; docs/review.md gives the reason for each. No port-level test can show them; the item stays open in signoff/pending.
2. The top's east-end units were placed in the middle of the spine, not in the east end that the plan draws (picture of 3.3); the 68 um east end holds port buffers only.
3. The top has no clock tree, scan stitching, routing, GDS or whole sign-off run yet. Flat timing over the hierarchy, idle power, own IR maps, the sum of top and slice drop and the chain flush test are not run.
4. The bench compares line writes per byte against the model (order kept, nothing lost, nothing outside the mask) and counts lines exactly only where the count is fixed; it does not compare the exact line-write sequence of stall-free runs.
5. The slice misses setup at SS by 17.9 ps (output port path) and 10.3 ps (pack) after sign-off extraction (run of 3.5). The ECO is now a stamped stage, 7_eco (flow/stages/eco.tcl, `make slice-eco`), not yet in the chain to GDS and sign-off: on the routed slice OpenROAD's resizer stops with signal 11, first while rebuffering (grt::GlobalRouter::getPinGridPositions), then with buffering off in a Vt swap (grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster). A rerun of the slice at 8 threads (flow of commit 7170fc2, own extraction, SS) reads setup -3.6 ps (one endpoint, u_pack.seg_q[104]), hold +32.0 ps at SS and +9.4 ps at FF, clock skew 70.4 ps (reports/route/ssu_slice_6_final_8threads.summary.txt); it has had no sign-off run.
6. Top clock tree (scratch CTS on the placed top, flow of commit 7170fc2, SS, placement parasitics; reports/cts): with the datapath gate left where the placer put it (east end) the tree's mean latency was 1,176 ps, setup -209.7 ps and FF hold -39.3 ps; centred on its sinks, 840 ps, -157.8 ps and +4.9 ps. The top's flops still spread from 827 to 1,182 ps (1st to 99th percentile 852 to 1,062 ps), and the slices' clock pins arrive at 512-542 ps, so that with the slices' own 444-514 ps the slices' flops run about 100 ps later than the top's bulk: the hierarchy's 100 ps skew limit (DR-14) is not met. The late tail is 229 address-queue landing flops whose leaf buffers hang on branch buffers up to 320 um away (clkbuf_leaf_0_clk_dp at x 115 um on clkbuf_6_5__f_clk_dp at x 434 um); `repair_clock_nets` did not move it (max 1,174 ps). Next: re-parent far leaves to the nearest last-level branch, trim the slices' delay buffers to the measured target.
7. Top global route (probe on the earlier CTS database, M2-M7, 0.25 adjustment): 8,087 overflow, 29.6% usage overall, all in a band at x 425-450 um, y 50-200 um, the mouth of the east end where the merge and address-queue fan-in meets the last slice column (reports/route/ssu_top_grt_probe_4_cts_gate_free.congestion.txt). The top needs a wider east-end mouth or spread fan-in (DR-10) before routing.
8. Own checks over the hierarchy (flat timing and skew, power at peak and idle, IR maps, level figures, chain flush test) are written but not yet committed: they have not run end to end on routed databases of both levels.
