015 Pass A: ssu_slice to 7_eco
==============================

1. Date and commit: 2026-12-22 23:07 (commit 8958c91, which records the
   run). Flow of 0e8aa8e: stages before 7_eco unchanged since 7170fc2,
   7_eco of b1be2b2 (0e8aa8e changes only its header). RTL of 10564a1.
   Databases written 21:23 (1_synth) to 21:50 (6_final) and 22:34 (7_eco),
   file times in ``build/ssu_slice/``.
2. Configuration: ``ssu_slice``, all stages to 7_eco and GDS; THREADS 8;
   func, SS and FF (setup at SS), 5% OCV; parasitics by stage: placement
   (3_place), global route (5_route), the flow's own extraction (6_final,
   7_eco). Outline sized at 54% of the synthesised cells grown by 5.5%
   (``slice_growth`` 1.055, the first placed slice's growth).
3. Command: ``make slice-final slice-views`` (about 35 minutes, README 2).
4. Seen:

   =========  ======================  ==================  ==========  ======  =====
   stage      setup WNS / TNS (SS)    hold WNS SS / FF    overflow    DRC     cells
   =========  ======================  ==================  ==========  ======  =====
   3_place    +19.0 ps / 0            +59.1 ps / -        none        -       24,523
   5_route    -0.6 ps / -0.9 ps       +40.0 / +13.6 ps    none        0       25,853
   6_final    -3.6 ps / -3.6 ps       +32.0 / +9.4 ps     -           0       25,853
   7_eco      +3.0 ps / 0             +34.1 / +10.2 ps    -           0       25,853
   =========  ======================  ==================  ==========  ======  =====

   1. Sources: ``reports/place/ssu_slice_summary.txt``,
      ``reports/route/ssu_slice_5_route.summary.txt``,
      ``reports/route/ssu_slice_7_eco.summary.txt`` (its ``before_*``
      figures are 6_final's), ``reports/route/ssu_slice_7_eco.swaps.txt``.
   2. Die 100.656 x 77.760 um; utilisation 52.41% at floorplan
      (``reports/figures/summary.txt``), 54.2% at 3_place, 56.5% routed;
      SLVT 0.2% placed, 1.7% routed; four scan chains of 736-744 flops, one
      lockup latch.
   3. 7_eco: 8 Vt swaps, no new cell, no net routed again. The first swap,
      ``_39342_`` AO22x1 R to L (stage 119.8 ps), took the worst slack from
      -3.6 to +1.7 ps; seven input-capturing flops (``q_iew[3]``,
      ``q_base[*]``, ``q_stride[95]``) R to L followed, the last at +4.2 ps,
      until the 5 ps margin was met on 6_final's parasitics. The stage's
      report on its own extraction of the result reads +3.0 ps.
   4. Clock, 7_eco at SS: mean latency 454.4 ps, sink skew 70.4 ps. On the
      worst path's capture clock (``ctl_desc_valid`` to
      ``u_ctl.q_vl[13]_reg``, +3.0 ps) the root ICGx1 drives at 86.0 ps of
      slew and 49.2 ps of delay, the buffer after it takes 50.8 ps, and the
      flop's clock arrives at 419.4 ps, 218.7 ps of it in the five buffer
      levels below the gate (``build/ssu_slice/reports/7_eco.setup_paths.rpt``,
      22:35, read before the next 7_eco run replaces it).

5. Decided: the slice goes to whole sign-off on 7_eco (record 016); the
   top is built on the slice's 6_final views (``SLICE_VIEW_STAGE``), not
   7_eco's (README 5.6).
6. Changed after: none to pass A. The 52.41% at floorplan misses the
   requirements' 54% at RTL freeze as the own checks judge it (record 019);
   ``slice_growth`` is reworked after pass A.

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_slice/floorplan.tcl``, outline: Taps: 38.5 um2 on 2,927.5
      um2 of cells, 1.3% (pass A 2_floorplan;
      ``reports/2_floorplan.summary.txt``). Pass A grew the cells by 5.5%
      for repair buffers and the tree and read 52.4% at floorplan.
