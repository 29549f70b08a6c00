================================
Astilbe-SSU: results of pass A
================================

Figures of one pass, named "pass A": flow of commit 0e8aa8e (stages before
7_eco unchanged since b1be2b2 for the top and since 7170fc2 for the slice),
THREADS=8, RTL of commit 10564a1, signoff 1.6d. Sections 1, 2 and 4 name
earlier runs where their figures come from one. Every figure names its run;
report excerpts behind them are in ``reports/``, pictures in
``doc/pictures/``, figures recorded by sign-off in ``runs/``.

1. Cell counts at first synthesis and the MERGE_PORTS choice
============================================================

Yosys, RVT and LVT at SS, flat per level, slice as a black box in the top
(``build/*/reports/1_synth.area.rpt``; excerpts in ``reports/place/``). RTL
of commit 81c7646, flow of commit 3584b3a.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - level
     - estimate (requirements 3)
     - synthesis
     - placed (3_place, with repair buffers)
   * - ``ssu_slice``
     - 25,000
     - 23,341 (2,952 flops)
     - 24,469 (3,638 buffers; 1,319 taps not counted)
   * - ``ssu_top``, MERGE_PORTS = 2
     - 16,000
     - 34,647
     - \-
   * - ``ssu_top``, MERGE_PORTS = 3
     - 16,000
     - 34,490
     - \-
   * - ``ssu_top``, MERGE_PORTS = 4
     - 16,000
     - 34,865 (6,142 flops)
     - 40,610 (8,248 buffers)
   * - block, MERGE_PORTS = 4
     - 216,000
     - 221,593
     - 236,362

MERGE_PORTS = 4. Across 2-4 the top moves by 375 cells (0.17% of the
block); MERGE_PORTS = 3 is nearest 216,000 by that margin, which is below the
spread of the mapper's results, so the count does not decide it and the
planned 4 ports (requirements 1 and 3: contiguous throughput in proportion)
stand. The requirements' premise that the merge ports move the size most
does not hold for this structure: the top's size is fixed by the four
512-bit column port registers (2,048 flops), the open line and line-write
registers (about 1,200), the eight address queues (1,176) and the
plan-record pipeline, whatever the number of ports (specification 8.8).

The top is 2.2 times its estimate and 9% over the 32,000 cells that its
limits name as a ceiling (design review DR-11 counted 20,000-23,000 for the
plan's structure); the block is 2.6% over 216,000 at synthesis and 9.4% as
placed. Nothing was padded or cut.

2. Function
===========

Sign-off ``--only design,bench,coverage,mutants -j 4``, commit 10564a1.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - ``ssu_slice``
     - ``ssu_top``
   * - design
     - pass
     - pass
   * - bench (12 runs)
     - pass (tested through the top's bench, all eight copies)
     - pass
   * - coverage, lines / branches
     - 99.8% / 99.2%
     - 99.8% / 99.1%
   * - mutants, all / control
     - 23 of 30 (bar 26): open (signoff/pending); 20 of 20
     - 26 of 30; 19 of 20: pass
   * - verdict
     - SIGNOFF PARTIAL (mutants open)
     - SIGNOFF PARTIAL

Bench figures (``signoff run signoff/ssu_top.toml --only design,bench``):
``bench_merge_ports`` 4 (from CAP), ``bench_latency_cycles`` 9 (goal at most
9), ``bench_contig_cycles`` 70 (goal: 70 - 256/4 = 6 at most 9),
``bench_scatter_cycles`` 261 (goal at most 265),
``bench_contig_misaligned_cycles`` 70 (65 lines plus latency),
``bench_busy_pct`` 100 over the peak window.

3. Placement
============

Func, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty, placement
parasitics; pass A.

.. list-table::
   :header-rows: 1
   :widths: 10 20 9 12 9 7 33

   * - level
     - die
     - util.
     - setup WNS / TNS
     - hold WNS (SS)
     - SLVT
     - global route
   * - ``ssu_slice``
     - 100.656 x 77.760 um
     - 54.2%
     - +19.0 ps / 0
     - +59.1 ps
     - 0.2%
     - no overflow
   * - ``ssu_top``
     - 500.688 x 267.840 um (1.87:1), spine 100 um, east gap 20 um
     - 52.7%
     - +13.2 ps / 0
     - +58.6 ps
     - 2.8%
     - no overflow; M2 40.4%, M4 28.5%, M7 1.6%; east mouth (8 um window)
       81.0% mean, 100% most

The top's spine went from the plan's 90 um to 100 um, and a 20 um gap now
separates the last slice column from the east end: at 90 um and an 8 um gap
the first global route of the top overflowed 8,087 times, all at the east
mouth (flow of commit 7170fc2,
``reports/route/ssu_top_grt_probe_4_cts_gate_free.congestion.txt``); pass A
routes with none (DR-10). The east mouth still reads 81% of its tracks at
placement, over the plan's 60% (plan 5), and routed clean. Pictures:
``doc/pictures/ssu_slice_3_place.png``, ``ssu_top_3_place.png``,
``ssu_top_3_place_congestion.png``, both grids (``*_2_floorplan_grid.png``).
Report excerpts: ``reports/place/``.

4. Constraints
==============

``signoff run signoff/ssu_slice.toml --early build/ssu_slice/1_synth.v`` and
the same for ``ssu_top``: SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passing (commit 3584b3a). The slice's port budgets (0.90 ns
outside for ``ctl_*``/``sub_*``/``bist_*``, 0.60 ns for lanes) and their
derivation: specification 6.3.

5. Slice, routed
================

``signoff run signoff/ssu_slice.toml -j 6 --record``, pass A.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - item
     - figure
     - limit or note
   * - cells placed (logic cells)
     - 25,853 (20,829)
     - 50,000 planned, 75,000 at most (sign-off size)
   * - utilisation
     - 56.5% routed; 52.4% at floorplan (synthesised cells)
     - 54% at RTL freeze (Exit): see 7
   * - ECO (stage 7_eco)
     - 8 Vt swaps (one AO22 R to L, seven input-capturing flops R to L), no
       new cell
     - own extraction: -3.6 ps before, +3.0 ps after
   * - setup WNS, func, SS / TT / FF
     - +3.1 ps / +92.0 ps / +135.7 ps
     - 0
   * - setup at an output port, SS
     - +11.0 ps
     - 0
   * - hold WNS, func, SS / TT / FF
     - +34.0 / +18.0 / +10.1 ps
     - 0
   * - shift setup at SS
     - +4,623 ps
     - 0
   * - clock port skew (SS), tree slew (TT)
     - 40.3 ps, 26.6 ps
     - 62.5 ps, 60 ps
   * - clock latency, skew over the slice's flops (own report, SS)
     - 454 ps mean, 70.4 ps
     - skew over the hierarchy: 7
   * - power at the peak window (TT), the SRAMs at 2 mW each from the
       limits (DR-13)
     - 14.55 mW
     - idle: 7
   * - static IR drop, slice alone, fed at its M6 pins
     - VDD 0.35% (2.47 mV), VSS 0.33%
     - 2.4% for top and slice together (7)
   * - DRC (sign-off deck, 258 rules), LVS (traced), routing, antenna
     - pass, pass, pass, N/A (the kit has no antenna rules)
     - \-
   * - gatesim: 12 runs on the synthesised and the final netlist, three
       random starts and all ones
     - pass (MBIST passes and detects the injected fault on the final
       netlist)
     - \-
   * - equiv (2,953 registers proved), rtl, structure, crossings, sdc,
       constrained, exceptions, clocks, electrical
     - pass
     - \-
   * - mutants
     - 23 of 30 caught, bar 26
     - open, signoff/pending

Verdict: SIGNOFF OPEN (26 checks pass; open: mutants). Pictures:
``doc/pictures/ssu_slice_7_eco.png``, ``ssu_slice_7_eco_congestion.png``.
Report excerpts: ``reports/route/ssu_slice_7_eco.*``,
``reports/signoff/ssu_slice_*.txt``. Figures are recorded in
``runs/signoff.csv``.

6. Top, routed
==============

Pass A. Flow figures (own extraction, func;
``reports/route/ssu_top_*.summary.txt``,
``reports/cts/ssu_top_4_cts.summary.txt``):

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 14 16 12

   * - stage
     - setup WNS / TNS (SS)
     - hold WNS SS / FF
     - clock latency mean (SS)
     - cells (buffers)
     - SLVT
   * - 4_cts (placement parasitics)
     - -120.8 ps / -10.7 ns
     - +11.1 / +5.0 ps
     - 939 ps
     - 53,071 (20,720)
     - 4.0%
   * - 5_route (global-route parasitics)
     - -194.3 ps / -19.4 ns
     - -26.7 / -53.5 ps
     - 1,029 ps
     - 54,784 (22,433)
     - 10.0%
   * - 6_final (extracted)
     - -178.4 ps / -19.9 ns
     - -16.7 / -42.6 ps
     - 958 ps
     - 54,784
     - 10.0%
   * - 7_eco (extracted)
     - -167.9 ps / -19.7 ns
     - +22.7 / -5.1 ps
     - 959 ps
     - 54,956 (22,605)
     - 10.1%

Detailed route: 0 DRC markers after 5_route and after the ECO's routing
(1,052 nets routed again, one run). ECO: 138 Vt swaps, hold repair (172 new
cells); the worst setup paths start at the ``uop_valid`` port (input delay
680 ps) and run to the west-end decode and stall logic through the spine: no
Vt swap is left on them (``reports/route/ssu_top_7_eco.paths.txt``).
Sign-off, whole run ``signoff run signoff/ssu_top.toml -j 8 --record``
(patience 4, 68 minutes): SIGNOFF FAIL, 25 checks pass; failed: structure,
slack, clocks, electrical. A second whole run on the same databases, with
the [[allow]] entries for structure and the pending rows
(``signoff run signoff/ssu_top.toml -j 8 --out
build/signoff/ssu_top_rerun``, commit 4994982, not recorded): SIGNOFF OPEN,
27 checks pass (structure and record among them); open: slack, clocks,
electrical (``reports/signoff/ssu_top_whole.txt``).

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - item
     - figure
     - limit or note
   * - logic cells (buffers and ties aside); placed cells
     - 32,099; 54,956
     - 32,000 planned, 48,000 at most (sign-off size)
   * - setup WNS, func, SS / TT / FF
     - -171.4 ps (364 of 13,813 endpoints, TNS -20.1 ns) / -19.7 ps (9) /
       +64.7 ps
     - 0: miss (signoff/pending)
   * - hold WNS, func, SS / TT / FF
     - +22.7 / +10.9 / -5.1 ps (one endpoint)
     - 0: miss at FF (signoff/pending)
   * - shift: setup SS, hold SS / FF
     - +5,253 ps, +22.7 / -5.1 ps
     - 0: miss at FF
   * - clock: mean arrival at SS, port-register skew, slew at TT
     - 959 ps, 120.3 ps (149 of 780 port registers over), 111.6 ps
     - 62.5 ps, 60 ps: miss (signoff/pending)
   * - electrical at SS
     - 338 slew, 7 capacitance misses
     - miss (signoff/pending)
   * - power at the peak window (TT), the top's own cells
     - 25.16 mW (clock 6.20 mW)
     - the slices' power comes from their views, which hold none: the own
       check of 7 gives the whole
   * - static IR drop, top alone, from the 500 bump points
     - VDD 1.31% (9.2 mV at the east end), VSS 0.67%
     - 2.4%
   * - DRC (258 rules), LVS (traced, 59,745 nets), routing, macros, grid
     - pass
     - \-
   * - gatesim: 12 runs on the synthesised and final netlists, random and
       all-ones starts
     - pass (MBIST passes and detects the injected fault on the final
       netlist)
     - \-
   * - equiv (6,142 registers proved), design, bench, coverage, mutants
       (26 of 30, control 19 of 20), rtl, crossings, sdc, constrained,
       exceptions, corners, parasitics, goals
     - pass
     - \-

Pictures: ``doc/pictures/ssu_top_7_eco.png``,
``ssu_top_7_eco_congestion.png``.

7. Own checks over the hierarchy
================================

``make checks``, pass A databases; checks code of commit 4d590a8; both
levels' 7_eco databases with their own extraction; run folder
``build/checks/run_7_eco_7_eco``; excerpts in ``reports/timing/``,
``reports/power/``, ``reports/ir/``, ``reports/figures/``,
``reports/scan/`` (``make checks-reports``). ``make checks`` ends with status
1: the timing limits below are not met.

.. list-table::
   :header-rows: 1
   :widths: 32 34 20 14

   * - figure
     - pass A
     - limit (source)
     - state
   * - flat setup WNS, func, SS (top and eight slices, each slice's SPEF by
       instance)
     - -135.0 ps (TNS -12.2 ns); worst ``scan_in[13]`` to ``u_slice_3`` SI
       pin, then ``g_addr_q[0]`` landing flop to
       ``u_merge_plan.hit0_reg`` -124.6 ps
     - >= 0 (Exit)
     - miss
   * - flat setup WNS, shift, SS
     - +3,603.7 ps
     - >= 0 (Exit)
     - met
   * - flat hold WNS, func, SS / FF
     - -26.5 / -25.4 ps
     - >= 0 (Exit)
     - miss
   * - flat hold WNS, shift, SS / FF
     - -22.1 / -32.5 ps (chains' own pins: +22.7 / -5.1 ps)
     - >= 0 (Exit)
     - miss
   * - core-clock skew over all flops of the hierarchy, func, SS / FF
     - 358.8 / 239.5 ps (earliest ``u_slice_5`` flops 788.5 ps, latest
       ``g_addr_q[4]`` landing flops 1,147.3 ps at SS)
     - <= 100 ps (Exit, DR-14)
     - miss
   * - skew within a slice (worst of 8), over all slices' flops, of the
       top's own flops (SS)
     - 67.1, 117.4, 336.6 ps
     - \-
     - \-
   * - standard-cell power, peak window (TT, bench activity on the
       gate-level netlists)
     - 76.76 mW (top 25.17 mW, slices 6.45 mW each); SRAMs 32 x 2 mW =
       64 mW
     - \-
     - \-
   * - standard-cell power, idle window
     - 2.445 mW: 3.19% of peak
     - <= 15% (Exit, requirements 9)
     - met
   * - IR drop at peak, top at the slice pins + slice's own, VDD / VSS
     - 1.585% / 1.192% (top 1.233% + slice 0.352% for VDD)
     - <= 2.4% (plan 6)
     - met
   * - IR drop at 1.25 x peak, VDD / VSS
     - 1.981% / 1.489%
     - < 3% (Exit)
     - met
   * - SLVT share of cells, slice / top
     - 1.74% / 10.11%
     - <= 32% (Exit)
     - met
   * - slice utilisation at floorplan (synthesised cells, taps, SRAMs over
       the core) / routed
     - 52.41% / 56.46%
     - 54% at RTL freeze (requirements 7; the judge reads it as at least
       54% at floorplan)
     - miss as judged
   * - widest channel between slices
     - 8.016 um
     - <= 12 um (requirements 7)
     - met
   * - outline, aspect
     - 500.688 x 267.840 um, 1.869
     - about 2:1 (requirements 7; read as 1.8-2.2)
     - met
   * - scan: 40 chains traced (29,758 flops, 491-808 a chain, 8 lockup
       latches), flushed on the final netlists
     - 0 errors in 6,602 bits; a copy with one SI pin tied off fails trace
       and flush
     - \-
     - met

IR maps: ``doc/pictures/ssu_top_7_eco_ir_{VDD,VSS}_x1p0.png``,
``_x1p25.png``, and the slice's (``ssu_slice_7_eco_ir_*.png``). The top's
worst VDD drop is at the east end (485.0, 122.9 um), where the merge and
line-write logic draws most current.

8. Pass B
=========

Flow of commit 7f21fba (the top's SDC of 7100307), THREADS 8, RTL of commit
10564a1, signoff 1.6d; sign-off and own checks at commit 7c9f084. Records
025 to 030 in ``runs/``; excerpts under ``reports/``.

8.1 Slice (records 025, 028). Outline 99.036 x 76.680 um (7,594.1 um2),
54.05% at floorplan, 57.8% routed; clock: ICGx4 root, BUFx16f tree, mean
413.6 ps at SS with the port's driver model, 52.4 ps over its sinks, the
views' clock tree path 254.3-320.9 ps at SS. 7_eco: 56 Vt swaps for setup,
one for slew. Whole sign-off: SIGNOFF PASS, 28 checks pass; setup +4.6 ps
(SS), hold +29.0 / +10.8 ps (SS / FF), mutants 29 of 30.

8.2 Top (record 026). Die 494.208 x 265.680 um (1.860:1); clock structure of
the specification 10.9: 7 trunk repeaters, 14 subtrees, 140 delay buffers,
target 813.8 ps at placement; mean latency of the top's own flops 760.9 ps
at SS and 440.1 ps at FF (7_eco). Setup WNS at SS by stage: 3_place
-80.7 ps, 4_cts -39.0 ps, 5_route -60.6 ps after its repair, 6_final
-72.8 ps, 7_eco -58.7 ps (178 Vt swaps); hold +22.9 / +3.3 ps in 7_eco.
Router DRC markers: 182, all but one on M5 at the south slices' pin edge.

8.3 Own checks over the hierarchy (record 030): flat setup -58.9 ps func at
SS; flat hold +23.0 / -7.5 ps func, +13.9 / -23.9 ps shift (SS / FF);
core-clock skew 79.3 ps at SS and 82.9 ps at FF over every flop of the top
and the eight slices (limit 100 ps); standard-cell power 69.88 mW at peak,
3.267 mW idle (4.68%); IR 2.080% / 1.584% at peak and 2.599% / 1.979% at
1.25 x peak (VDD / VSS); SLVT 2.04% / 10.40%; chain flush passes.

9. Pass C
=========

RTL of commit 6529632 (the micro-op buffer); the slice of pass B, unchanged;
the top's flow of commit d985e06, THREADS 8, signoff 1.6d. Records 031 to
038 in ``runs/``; excerpts under ``reports/``.

9.1 Top (records 031, 035). Die 494.208 x 265.680 um (1.860:1), as pass B.
The slices' grid halo 0.5 um, rows 1.0 um; 26 builder clock buffers split
at a 45 ps sink slew limit; hold margin 25 ps. Setup WNS at SS by stage:
3_place -113.4 ps, 4_cts -7.3 ps, 5_route -23.7 ps after its repair,
6_final -35.4 ps, 7_eco +14.2 ps (168 Vt swaps, ECO margin 20 ps); hold
+46.3 / +13.1 ps (SS / FF). Router markers 0. 59,753 cells, utilisation
53.0%, SLVT 13.4%; mean latency of the top's own flops 790.2 ps at SS.

9.2 Sign-off. Top, commit d985e06 (record 036): SIGNOFF PASS, 29 checks,
setup +14.6 ps, hold +13.1 ps, power 24.7 mW (TT). Slice, commit e05b231
(record 038): SIGNOFF PASS, 28 checks, setup +4.6 ps, hold +10.8 ps. The
first build of the pass (1.0 um grid halo, ECO margin 5 ps) failed on VSS
drop 3.67% and on ``scan_out[27]`` at -2.5 ps (record 033).

9.3 Own checks over the hierarchy (record 037): flat setup -15.8 ps func at
SS (``scan_out[28]``), +2,910.7 ps shift; flat hold +33.9 / +10.7 ps func,
+20.5 / -13.2 ps shift (SS / FF); core-clock skew 93.2 ps at SS and 81.8 ps
at FF (limit 100 ps); standard-cell power 70.76 mW at peak, idle 5.12%; IR
2.080% / 1.585% at peak and 2.599% / 1.981% at 1.25 x peak (VDD / VSS), the
top's own cells 1.344% / 0.944%; SLVT 2.04% / 13.40%; chain flush passes.

10. Release run of commit df85e2a
=================================

``make signoff`` from a clean clone with an empty build folder (record 042;
THREADS 8, signoff 1.6d). The commit's changes over pass C: the slice's
``scan_out`` budget 1,040 ps outside in func mode (from 900 ps), the slice's
lane inputs hold-repaired with 30 ps more, the 7_eco stage reading its SDC
after its SPEF, and two RTL header comments (records 039, 040).

10.1 Slice. 7_eco setup +1.7 ps, hold +19.6 / +6.5 ps (SS / FF), 139 Vt
swaps, 0 router markers, 25,772 cells, 58.0% routed, SLVT 2.1%. The last
chain flop's arc to ``scan_out`` 158 ps at 4_cts (210 ps at 980 ps, record
039). Sign-off: SIGNOFF PASS, 28 checks; setup +1.65 ps, hold +6.50 ps,
13.918 mW.

10.2 Top. Setup WNS at SS by stage: 3_place -118.0 ps, 4_cts -7.0 ps, global
route -61.5 ps after repair (``scan_out[38]``, an east-end chain), 5_route
-34.6 ps, 6_final -48.0 ps (stage reading); 7_eco 131 Vt swaps, 335 new
cells for hold at FF, 2,705 nets routed again, 0 markers, hold +44.1 / +7.8
ps; 60,159 cells, 53.1%, SLVT 13.3%. Sign-off: SIGNOFF FAIL, 26 checks
pass; setup -10.4 ps (``st_col_v[0]_reg`` to ``col_data[214]_reg``), two
slew pins at 332.9 and 323.2 ps, port-register skew 63.9 ps (TT) and
66.9 ps (FF); hold +18.2 ps, 24.793 mW.

10.3 Own checks (``make checks`` in the same run): flat setup -10.4 ps func
at SS (``col_data[214]_reg``, as sign-off), +2,895.3 ps shift; flat hold
+19.6 / +6.5 ps func, +19.6 / +5.9 ps shift (SS / FF); core-clock skew
109.9 ps at SS (miss, the top's own flops) and 93.0 ps at FF; standard-cell
power 71.365 mW at peak, idle 5.08%; IR 2.087% / 1.591% at peak and
2.608% / 1.988% at 1.25 x peak (VDD / VSS), the top's own cells 1.345% /
0.961%; SLVT 2.15% / 13.31%; slice utilisation 54.05%; channels 8.004 um;
aspect 1.860; every chain flushes. Status 1 (two limits).

Pictures: this run's ``doc/pictures/ssu_top_7_eco.png``,
``ssu_top_7_eco_congestion.png``, ``ssu_slice_7_eco.png`` and
``ssu_slice_7_eco_congestion.png`` are in git history; section 11's
replace them.

11. Release run of commit fa9a4d9 (release 1.0)
================================================

``make signoff`` in a clean clone with an empty build folder, begun at
commit 3929f3e and continued at fa9a4d9 (records 047 d, 048; THREADS 8,
signoff 1.6d, RTL of commit 6529632). The flow's changes over df85e2a: the
clock's leaf trim and 7_eco's second pass (record 044), capacitance buffers
and useful skew in 7_eco (records 045-046), scan-stitch ties broken by name
and chain tails ended near their ports (records 046-047), hold repaired in
7_eco only where it misses (record 047 e), and the whole block routed again
in 7_eco wherever a net changed (record 048).

11.1 Slice. 7_eco setup +5.0 ps, hold +22.4 / +6.2 ps (SS / FF, stage
reading), 66 Vt swaps, no new cell, 0 router markers, 25,771 cells, 58.0%
routed, SLVT 2.1%. Sign-off: SIGNOFF PASS, 28 checks; setup +4.36 ps, hold
+6.20 ps, 13.915 mW.

11.2 Top. Setup WNS at SS by stage: 3_place -8.9 ps, 4_cts +16.4 ps, global
route -29.7 ps after repair, 6_final -54.0 ps (stage reading; detailed
route 23,783 markers to 0 in seven passes); 7_eco 151 Vt swaps, one skew
buffer on ``uop_ready_reg``'s clock and one on its scan input, no hold
miss, the whole block routed again (0 markers in six passes, 1 h 49 min),
123 more swaps on the new wires: setup +11.0 ps, hold +51.1 / +17.3 ps;
59,916 cells, 53.1%, SLVT 13.0%; chains 801, 808 x 4, 809 x 2, 609.
Sign-off: SIGNOFF PASS, 29 checks, 2 h 11 min at ``-j 8``; setup +11.0 ps (``st_col_v[0]_reg`` to
``col_data[231]_reg``), hold +17.3 ps at FF, worst slew 319.5 ps on 320 ps,
port-register skew 30.2 / 36.2 / 42.2 ps (SS / TT / FF), clock slew 36.8
ps, IR 1.086% / 0.644% (VDD / VSS, its own cells), 25.13 mW.

11.3 Own checks (``make checks`` in the same run): flat setup +7.7 ps func
at SS, +2,932.6 ps shift; flat hold +22.4 / +6.2 ps func, +22.4 / -4.9 ps
shift (SS / FF; miss: input ports into slice 6, README section 5 item 19);
core-clock skew 80.8 ps at SS and 78.4 ps at FF; standard-cell power
71.676 mW at peak, idle 5.27%; IR 2.087% / 1.590% at peak and 2.608% /
1.987% at 1.25 x peak (VDD / VSS), the top's own cells 1.379% / 0.968%;
SLVT 2.07% / 12.98%; slice utilisation 54.05%; channels 8.004 um; aspect
1.860; every chain flushes. Status 1 (one limit).

Pictures: ``doc/pictures/ssu_top_7_eco.png``,
``ssu_top_7_eco_congestion.png``, ``ssu_slice_7_eco.png``,
``ssu_slice_7_eco_congestion.png`` and the eight ``*_ir_*`` pictures are
this run's (earlier ones of the same names are in git history).
