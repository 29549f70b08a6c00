035 Pass C: ssu_top to 7_eco again, grid halo 0.5 um and ECO margin 20 ps
=========================================================================

1. Date and commit: 2026-12-23 12:58-14:18; flow of d985e06 (record 031's
   flow with the slices' grid halo 0.5 um, rows still 1.0 um, and the top's
   ECO setup margin 20 ps), RTL of 6529632; the slice of record 025.
2. Configuration: ``ssu_top``, all stages to 7_eco, GDS and pictures;
   THREADS 8; func, SS and FF (setup at SS), 5% OCV.
3. Command: ``make top-final THREADS=8`` (and ``make top`` for the
   placement pictures), 1 hour 20 minutes (detailed route 45 minutes). A
   run from 3_place at commit 8850fd8 (the margin only) was stopped in
   4_cts when record 034 showed the grid's gap; its 3_place was the same as
   record 031's.
4. Seen (``reports/cts/ssu_top_4_cts.summary.txt``,
   ``ssu_top_4_cts.balance.txt``, ``reports/route/ssu_top_5_route*.txt``,
   ``ssu_top_6_final.summary.txt``, ``ssu_top_7_eco.summary.txt``,
   ``ssu_top_7_eco.paths.txt``, ``ssu_top_7_eco.swaps.txt``,
   ``ssu_top_7_eco.drc_summary.txt``):

   =========================  ======================  ==================  ===========
   stage (parasitics)         setup WNS / TNS (SS)    hold WNS SS / FF    DRC markers
   =========================  ======================  ==================  ===========
   3_place (placement)        -113.4 ps / -0.38 ns    +59.7 / - ps        -
   4_cts (placement)          -7.3 ps / -0.01 ns      +28.1 / +24.5 ps    -
   5_route, global route      -125.0 ps / -43.7 ns    +61.4 / +1.1 ps     -
   5_route, after its repair  -23.7 ps / -0.05 ns     +50.6 / +20.1 ps    0
   6_final (extracted)        -35.4 ps / -0.05 ns     +55.2 / +13.1 ps    0
   7_eco (extracted)          +14.2 ps / 0            +46.3 / +13.1 ps    0
   =========================  ======================  ==================  ===========

   1. 3_place and 4_cts equal record 031's figure for figure (the grid does
      not reach placement): the runs repeat at THREADS 8.
   2. 59,753 cells, utilisation 53.0%, SLVT 13.4%; 168 Vt swaps and 3 slew
      swaps in 7_eco, no hold cell, no net routed again; mean latency of the
      top's own flops 790.2 ps at SS, 454.2 ps at FF.
   3. Worst paths in 7_eco: ``lw_data[376]_reg`` to ``scan_out[34]``
      (+14.2 ps), the open-line compare into ``u_merge_plan.hit0_reg``
      (+20.0 ps), column selects (+20.2 ps).

5. Decided: whole sign-off (record 036) and own checks (record 037) of this
   build at commit d985e06.
6. Changed after: see records 036 and 037.

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_top/floorplan.tcl``, grid halo: With no halo the spine's M5
      straps ended 0.15 um from the south slices' M5 pins and the router
      left 182 markers there (record 026). A halo of 1.0 um, as the rows',
      cut the straps above the first row's VSS rail: that rail was fed only
      from the channels, 4.6% of drop at 1.25 x peak at the south slices'
      edge (records 031, 034). 0.5 um reaches both rails of the first row
      (grid probe on pass C's floorplan: VSS M5 from 83.677 um, VDD from
      83.947 um, slice edge 82.68 um).
