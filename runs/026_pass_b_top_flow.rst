026 Pass B: ssu_top to 7_eco
============================

1. Date and commit: 2026-12-23 04:53-07:58; flow of 7f21fba, the top's
   SDC of 7100307 (the scan_in exception, in the working tree from the
   start), RTL of 10564a1; the slice of record 025 (views of its 7_eco).
2. Configuration: ``ssu_top``, all stages to 7_eco, GDS and pictures;
   THREADS 8; func, SS and FF (setup at SS), 5% OCV.
3. Command: ``make top-final THREADS=8`` (3 hours 5 minutes: detailed
   route 65 iterations, 60 minutes; the ECO's full detailed route 60
   iterations, 45 minutes).
4. Seen (``reports/cts/ssu_top_4_cts.summary.txt``,
   ``ssu_top_4_cts.balance.txt``, ``reports/route/ssu_top_5_route*.txt``,
   ``ssu_top_6_final.summary.txt``, ``ssu_top_7_eco.summary.txt``,
   ``ssu_top_7_eco.paths.txt``, ``ssu_top_7_eco.swaps.txt``,
   ``ssu_top_7_eco.drc_summary.txt``):

   =========================  ======================  ==================  ===========
   stage (parasitics)         setup WNS / TNS (SS)    hold WNS SS / FF    DRC markers
   =========================  ======================  ==================  ===========
   3_place (placement)        -80.7 ps / -0.36 ns     +59.4 / - ps        -
   4_cts (placement)          -39.0 ps / -0.93 ns     +7.2 / +5.0 ps      -
   5_route, global route      -135.2 ps / -29.6 ns    +27.0 / -3.1 ps     -
   5_route, after its repair  -60.6 ps / -6.31 ns     +9.3 / -1.3 ps      186
   6_final (extracted)        -72.8 ps / -21.3 ns     +23.1 / -1.2 ps     186
   7_eco (extracted)          -58.7 ps / -6.06 ns     +22.9 / +3.3 ps     182
   =========================  ======================  ==================  ===========

   1. Die 494.208 x 265.680 um (131,299 um2, 1.860:1); 55,642 cells placed
      (32,198 without buffers), SLVT 10.4%; global route without overflow.
   2. Clock (4_cts): trunk of 7 repeaters (x 77-459 um), the gate's loads on
      7 nodes (5,318 at E), ungated on 7; 140 delay buffers; target
      813.8 ps; top groups 787.6-830.6 ps and the slices' flops (pins plus
      the view's path) 774-842 ps at placement. Mean latency of the top's
      own flops 760.9 ps at SS and 440.1 ps at FF in 7_eco (pass A 959 ps).
   3. 7_eco: 178 Vt swaps (none left on the 50 worst paths at -58.8 ps), 5
      slew swaps (no slew miss left), 35 hold cells, 492 nets routed again.
   4. Worst paths in 7_eco: ``uop_valid`` to the micro-op entry register
      (``store_stride[46]_reg``, -58.7 ps) and to ``uop_ready_reg``
      (-50.8 ps): the port's handshake enable, which the micro-op buffer of
      commit 6529632 removes from the port (record 027); then the open-line
      compare into ``u_merge_plan.hit0_reg``.
   5. DRC: 182 markers, 181 of them on M5 within 0.2 um of the south
      slices' spine-facing edge (y 82.7-82.9 um): the top's M5 supply straps
      end 0.15 um above the slice edge, at the edge of slice pins on M5
      (``u_slice_0/sub_data[227]``: strap 33.912-34.032 um, pin
      34.032-34.056 um). 64 iterations did not clear them; the north row,
      mirrored, has none.

5. Decided: whole sign-off of this database at commit 7c9f084 (record 028);
   the straps above the slices' pin edges are the next floorplan change.
6. Changed after: none yet.
