# Astilbe-SSU

The segment store sequencer of a long-vector server core, in ASAP7 at 800 MHz: indexed and strided segment stores (1-8 fields of 8-64 bits, VL up to 256) staged per lane, packed into byte-masked 64-byte sub-lines, merged in element order and issued as line writes against store-queue credits. Eight identical hardened slice partitions `ssu_slice` (one lane each, four 64 x 64 two-port staging SRAMs) under the top `ssu_top`, MERGE_PORTS = 4.

<img src="doc/pictures/ssu_top_7_eco.png" width="480" alt="ssu_top routed, pass A">

*The routed top, pass A (7_eco): slices 0-3 south, 4-7 north (mirrored), the spine between them, the east end on the right.*

Documents (`doc/`, reStructuredText): the specification (`specification.rst`), the interface (`interface.rst`), the integration guide (`integration.rst`), the review table (`design_review.rst`), the results of pass A (`results.rst`, the long figure tables); also `constraints/README.md`, `flow/README.md`, `checks/README.md`, `model/README.md`, and the run records in `runs/`.

## 1. Targets and figures

Pass A (section 6). "sign-off": `signoff run` whole runs of each level (the results, 5 and 6); "checks": `make checks` on both final databases (the results, 7); "bench": sign-off bench at commit 10564a1 (the results, 2).

| target (source) | measured, pass A | run | state |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, both modes (Exit) | slice +3.1 ps func, +4,623 ps shift; top -171.4 ps func, +5,253 ps shift; flat -135.0 ps func | sign-off; checks | slice met; top miss |
| hold at SS and FF, both modes (Exit) | slice +34.0 / +10.1 ps; top +22.7 / -5.1 ps; flat -26.5 / -25.4 ps | sign-off; checks | slice met; top miss |
| uncertainty 35 ps setup, 8 ps hold (Exit) | in both SDCs, both modes | sign-off sdc | met |
| slice utilisation 54% at RTL freeze (Exit) | 52.41% at floorplan, 56.46% routed | checks | miss as judged |
| channels between slices at most 12 um (Exit, req. 7) | 8.016 um | checks | met |
| SLVT at most 32% at each level (Exit) | slice 1.74%, top 10.11% | checks | met |
| static IR under 3% per rail at 1.25 x peak (Exit) | VDD 1.981%, VSS 1.489% (1.585% / 1.192% at peak, against 2.4%) | checks; sign-off ir passes both levels | met |
| core-clock skew at most 100 ps over the hierarchy (Exit) | 358.8 ps SS, 239.5 ps FF | checks | miss |
| idle standard-cell power at most 15% of peak (Exit, req. 9) | 3.19% (2.445 of 76.76 mW) | checks | met |
| MBIST passes and detects an injected fault on the final netlist (Exit, req. 5) | both, at both levels | sign-off gatesim | met |
| latency at most 9 cycles, first staging read to line write (Risks) | 9 | bench | met |
| contiguous 256 x 4 x 32-bit store: 64 cycles + latency (req. 1) | 70 | bench | met |
| fully scattered store: 256 cycles + latency (req. 1) | 261 | bench | met |
| misaligned contiguous store: 65 lines + latency (plan 7) | 70 | bench | met |
| merge ports 4 planned, 2-4 accepted (req. 3) | 4, read from CAP | bench | met |
| cells: slice 25,000, top 16,000, block 216,000 as placed (req. 3) | slice 23,341 synthesised, 25,853 placed; top 34,865 synthesised (first synthesis), 54,956 placed, 32,099 logic; block 236,362 at 3_place | results 1; sign-off size | slice met; top over (DR-11) |
| outline about 2:1 (req. 7) | 500.688 x 267.840 um, 1.869 | checks | met |
| rows, pin edges, layers M1-M6 slice, M1-M7 top, M8-M9 power only (req. 7) | as built; 0 DRC markers, 0 overflow | sign-off routing, drc | met |
| one grid from M9 bumps at 50 um (req. 8) | 10 x 5 bumps, 500 source points a net | sign-off grid | met |
| 2 mW a staging SRAM (req. 8) | 64 mW for the 32, from the limits | sign-off power; checks | met |
| I/O budgets 500 / 680 / 560 ps (req. 6) | in the SDC; top misses on the `uop_valid` path | sign-off slack | top miss |
| function and interfaces (req. 1, 2): 12 bench runs, coverage | pass; 99.8% lines, 99.1-99.2% branches | bench, coverage | met |
| sign-off verdict (Exit: both levels) | slice SIGNOFF OPEN (mutants); top SIGNOFF OPEN (slack, clocks, electrical) | sign-off | not signed off |

## 2. Build and test

Tools the project needs, on PATH: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), `yosys` 0.69 (read_slang built in), `openroad` and `sta` (OpenROAD 26Q2), `verilator` 5.046, `klayout` and its Python module, `python3` (3.11, standard library only), GNU make; the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

    make test            # the test command: model self-test, vectors and SRAM view checks, the own checks'
                         # CI part, the lock, sign-off design/bench/coverage/mutants, early checks, both levels
    make slice-final     # ssu_slice to its final database 7_eco.odb, 7_eco.gds and pictures (build/ssu_slice)
    make slice-views     # the slice's abstract LEF and Liberty (SS, TT, FF), one corner a session
    make top-final       # ssu_top to 7_eco.odb and 7_eco.gds with eight hardened slices (build/ssu_top)
    make checks          # own checks over the hierarchy on both final databases (checks/README.md)
    signoff run signoff/ssu_slice.toml -j 6 --record --out build/signoff/ssu_slice   # whole sign-off run
    signoff run signoff/ssu_top.toml -j 8 --record --out build/signoff/ssu_top
    make vectors         # regenerate the bench vectors from the reference model

`build/` is the build folder (not committed). A stage is redone when the content of its inputs changes. `THREADS` pins OpenROAD's thread count (default 8; pass A ran at 8). Times of pass A on 15 cores: slice to 7_eco 35 minutes, top from synthesis to 7_eco and GDS 2 hours 10 minutes (detailed route 50 minutes, the ECO's routing 40), slice whole sign-off 9 minutes, top whole sign-off 68 minutes, `make checks` about 40 minutes; the CI run (`make test`) 11 minutes.

## 3. Closed

- RTL complete at full size (32 SRAMs, 8 x 1,024-bit index buffers) and frozen at commit 10564a1; the five cases of the second plan review settled (the review table, C1-C5).
- Function: 12 bench runs pass at RTL and gate level at both levels; coverage above 99%; the top's mutants check passes.
- Latency 9, contiguous 70, scattered 261 cycles; peak workload keeps every merge port busy (DR-7, DR-9, C1, C2).
- Both levels routed with 0 DRC markers and 0 global-route overflow; DRC, LVS, routing, grid and macros pass at sign-off (DR-10).
- IR drop, idle power, SLVT share, channels and aspect within their limits (DR-12, DR-13); MBIST passes and detects an injected fault on the final netlists.
- 40 scan chains traced and flushed on the final netlists; the check fails on a broken chain.

Row by row, with the run that closed each: the review table.

## 4. Repository

`rtl/` (slice units in `rtl/slice/`, top units in `rtl/top/`), `tb/` (bench, SRAM model, fault package, vectors, unit benches), `model/` (reference model and vector generator), `doc/` (documents and pictures), `constraints/`, `flow/` (Tcl library, per-block setup/floorplan/clock/eco, stages), `checks/` (own checks over the hierarchy), `views/` (SRAM power view generator and check), `signoff/` (sign-off configurations, pending rows and the locked limits), `runs/` (run records and figures recorded by sign-off), `designs/`, `mk/`, `reports/` (report excerpts behind the figures).

## 5. Open items and known weaknesses

1. Slice mutants: 23 of 30 caught against a bar of 26; the seven survivors change no port under the specified protocol (the review table, M1-M7); no bench check reaches the slice's gate enable at gate level. Open in signoff/pending.
2. Top setup at SS: -171.4 ps at sign-off (364 of 13,813 endpoints), -167.9 ps own extraction, -135.0 ps flat. Causes: the `uop_valid` port (680 ps) to `uop_ready_reg` through the east end's stall terms and back across the spine; `scan_in` ports to the slices' SI pins in func mode (timed: no proof that SI is unused, so no false path); `g_addr_q` landing flops to `u_merge_plan.hit0_reg` with 130 ps of clock skew against the path (item 4). No swappable cell is left on the 50 worst paths.
3. Top hold: -5.1 ps at FF at sign-off (one endpoint, `land_q[41]` to `land_q[22]` SI, func and shift); flat -26.5 ps (SS) and -25.4 ps (FF) func, -22.1 / -32.5 ps shift. The ECO's hold repair stopped with RSZ-0064.
4. Clock tree over the hierarchy (DR-14): 358.8 ps of skew at SS against 100 ps. Pass A's top tree is a 9-level H-tree of BUFx12 under the centred gate, mean latency 959 ps; 229 address-queue landing flops hang on leaf buffers up to 320 um from their branch; the slices' flops arrive about 100 ps before the top's. The top's tree is being rebuilt (specification 10.9, 10.10).
5. Top electrical at sign-off: 338 slew misses at SS (worst `col_data[1621]_reg/D`, 460 ps against 320 ps), 7 capacitance misses, 8-11 clock-leaf input slews at TT and FF. The ECO stage repairs no slew or capacitance (item 8).
6. The slice's views for the top come from 6_final, not 7_eco (Makefile, SLICE_VIEW_STAGE): seven of the ECO's eight Vt swaps are flops that capture `ctl_desc_valid`, so the views' setup there is the slower one. Flat timing reads both final netlists.
7. Slice utilisation 52.4% at floorplan and 56.5% routed against 54% at RTL freeze; the slice outline was not resized in pass A (specification 13.11).
8. ECO stage: OpenROAD's resizer cannot repair setup on the routed database here (signal 11 from dbInst::swapMaster; after a fresh global route, RSZ-0074): setup is repaired by the stage's own Vt swaps only. Hold buffers route again with a full detailed_route (40 minutes at the top). The retry after DRT-1231 has not run in pass A.
9. The east mouth reads 81% of its tracks at placement, over the plan's 60%; the top routed with no overflow and no DRC marker (specification 13.6).
10. The top's first whole sign-off run failed `structure` on the constant outputs and unread inputs that the specification fixes; they are listed under [[allow]] and the second whole run passes it (integration guide, 9).
11. The bench compares line writes per byte against the model and counts lines exactly only where the count is fixed; it does not compare the exact line-write sequence of stall-free runs.
12. The flow's `sink_skew_ps` at the top (764 ps in 7_eco) counts the slices' clock pins with the top's flops; the hierarchy's skew is the flat figure.
13. Pass A's 7_eco (commit 0e8aa8e) wrote its DRC report to a file named `$drc` and read 0 markers from a missing file; the router's log reads 0 violations (DRT-0199) and sign-off's routing and DRC pass. Commit db35a51 fixes the stage; pass A has not run it. `ssu_drc_count` (flow/lib/route.tcl) still reads a missing report as 0.
14. Found while writing the interface: model and RTL differ on a VL field above 256 and on CREDIT_DEPTH after a write of 0; credits returned after a reset for earlier writes need an integration rule; no bench run offers a micro-op in the first cycles after reset (the review table, I1-I5).

## 6. Commit of the figures

Pass A: flow of commit 0e8aa8e (stages before 7_eco unchanged since b1be2b2 for the top and since 7170fc2 for the slice), THREADS=8, RTL of commit 10564a1, signoff 1.6d; the top's second whole sign-off run with the configuration and pending rows of commit 4994982; own checks code of commit 4d590a8; cell counts at first synthesis from RTL 81c7646 and flow 3584b3a. RTL freeze is declared at commit 10564a1: `rtl/` has not changed since, and pass A runs on it; from here an RTL change names its reason in its commit (a report, a review finding or a failing test).
