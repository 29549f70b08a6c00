017 Pass A: ssu_top to 7_eco
============================

1. Date and commit: 2026-12-23 00:24 (commit 1806af4, which records the
   run). Flow of 0e8aa8e: stages before 7_eco as committed in b1be2b2 (they
   ran from its working tree: 2_floorplan 22:03, 3_place 22:07, 4_cts
   22:12, 5_route 23:30, 6_final 23:32; 7_eco 00:15; file times in
   ``build/ssu_top/``). RTL of 10564a1. Eight slices from record 015:
   views of 6_final, GDS of 7_eco.
2. Configuration: ``ssu_top``, all stages to 7_eco and GDS; THREADS 8;
   func, SS and FF, 5% OCV; 100 um spine, 20 um east gap, 48 um east end;
   parasitics by stage as in record 015.
3. Command: ``make top-final`` (about 2 hours 10 minutes from synthesis:
   detailed route 50 minutes, the ECO's routing 40; README 2).
4. Seen (``reports/place/ssu_top_summary.txt``, ``ssu_top_congestion.txt``,
   ``reports/cts/ssu_top_4_cts.summary.txt``,
   ``reports/route/ssu_top_5_route.summary.txt``, ``_6_final``, ``_7_eco``,
   ``ssu_top_7_eco.swaps.txt``, ``ssu_top_7_eco.paths.txt``):

   =========  =========================  =================  ========  ===  ======
   stage      setup WNS / TNS (SS)       hold WNS SS / FF   overflow  DRC  cells
   =========  =========================  =================  ========  ===  ======
   3_place    +13.2 ps / 0               +58.6 ps / -       none      -    50,271
   4_cts      -120.8 ps / -10.67 ns      +11.1 / +5.0 ps    -         -    53,071
   5_route    -194.3 ps / -19.37 ns      -26.7 / -53.5 ps   none      0    54,784
   6_final    -178.4 ps / -19.92 ns      -16.7 / -42.6 ps   -         0    54,784
   7_eco      -167.9 ps / -19.67 ns      +22.7 / -5.1 ps    none      0    54,956
   =========  =========================  =================  ========  ===  ======

   1. Outline 500.688 x 267.840 um (1.87:1); utilisation 51.3% at
      2_floorplan, 52.7% placed, 53.1% at 7_eco; SLVT 2.8% placed, 10.1%
      at 7_eco. Every region member placed inside its region.
   2. Global route of the placement: no overflow; M2 40.4%, M4 28.5%, M7
      1.6%; the east mouth's 8 um window 81.0% mean, 100% most.
   3. Clock mean latency at SS: 938.7 ps (4_cts), 1,029.0 ps (5_route),
      959.2 ps (7_eco); the flow's sink skew 764.1 ps at 7_eco counts the
      slices' clock pins with the top's flops (README 5.12).
   4. Clock tree (stock builder under the centred datapath gate, record
      010): a 9-level H-tree of BUFx12 under the gate (README 5.4); 17
      delay buffers (``delaybuf_0_clk`` to ``delaybuf_16_clk``, BUFx12), of
      which the chain ``delaybuf_6`` to ``delaybuf_16`` takes 30.1-30.9 ps
      a buffer at SS (capture paths of
      ``build/ssu_top/reports/7_eco.setup_paths.rpt``).
   5. Electrical after the repair on global-route parasitics: 55 slew
      misses and one capacitance miss; worst slew ``_45454_/A`` 464.1 ps,
      the setup repair's clones up to 459.7 ps (``clone15745/A``), against
      320 ps (``build/ssu_top/reports/5_route.grt_repaired.electrical.rpt``);
      after extraction sign-off counts 338 slew misses (record 020).
   6. 7_eco, setup: 138 Vt swaps (``uop_ready_reg`` R to L to SL, then the
      flops of ``store_stride``, ``store_base``, ``store_nf``,
      ``store_eew`` and ``u_uop_dec``), the worst slack stuck at -167.5 ps:
      "no cell left to swap on the 50 worst paths". Worst path: the
      ``uop_valid`` port (680 ps input delay) to ``uop_ready_reg/D``
      through the east end's stall terms.
   7. 7_eco, hold: 151 endpoints; "RSZ-0064 Unable to repair all hold
      checks within margin"; the resizer's line reads "Inserted 1 hold
      buffers" while the stage counts 172 new cells and the buffers grow
      from 22,433 to 22,605 (``build/ssu_top/logs/7_eco.log``, lines
      174-182). FF hold -42.6 to -5.1 ps.
   8. 7_eco, routing: 1,052 nets routed again (719 of them beside new
      cells), global route without overflow, one detailed-route run whose
      last iteration reads "Number of violations = 0"
      (``build/ssu_top/logs/7_eco.detailed_route_1.log``, line 452). The
      stage's ``router_drc_markers`` 0 was read from a report that was
      never written (record 018).

5. Decided: the routed top goes to whole sign-off as it stands (records
   020, 022); its setup, hold, clock and electrical misses are listed, not
   repaired, in this pass (README 5.2-5.5).
6. Changed after: commit 1806af4 (excerpts, pictures
   ``docs/pictures/ssu_top_7_eco.png``, ``ssu_top_7_eco_congestion.png``).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``Makefile``, SLICE_VIEW_STAGE: 4_cts served the top's first
      placement; its clock latency was 40 ps over a routed block's, and a
      top balanced to it missed hold on the final views (closing notes,
      asap7). Pass A's top read views of 6_final, before the slice's ECO
      swapped eight cells.

   b. ``flow/lib/place.tcl``, repair after the tree: Setup repair clones and
      rebuffers: in pass A's top, its clones drove 464 ps of slew against
      320 ps right after it (``5_route.grt_repaired.electrical.rpt``), and
      338 pins missed after extraction.

   c. ``flow/ssu_top/clock.tcl``, delay buffer of the balance: Pass A's
      delay buffers of the stock builder, BUFx12 in a chain: 30.5 ps each
      (``reports/7_eco.setup_paths.rpt``).
