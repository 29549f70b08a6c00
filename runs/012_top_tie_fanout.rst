012 Top: one tie cell driving 24 outputs
========================================

1. Date and commit: a scratch run made between commits 7170fc2 and
   b1be2b2; recorded 2026-12-22 22:34 (commit b1be2b2, flow comment and
   commit message). Flow of b1be2b2 with the 100 um spine, RTL of 10564a1,
   THREADS 8. No report kept (the comment names that run's
   ``3_place.electrical.rpt``).
2. Configuration: ``ssu_top``, stage 3_place; func, SS; placement
   parasitics.
3. Command: stage 3_place of the top (``make top``); the command line is
   not recorded.
4. Seen (comment of ``flow/ssu_top/floorplan.tcl``, ``ssu_top_split_ties``):
   synthesis maps every constant to one tie cell (``hilomap -singleton``);
   one TIELO (net ``_31656_``) drove 24 output buffers, from ``st_data`` on
   the west edge to ``lw_addr`` on the east: 500 um of wire at 1,552 ps of
   slew. ``repair_design`` does not mend a tie cell's net. The constant
   outputs are ``lw_addr[5:0]`` and ``st_data[31:27]`` (record 020).
5. Decided: one tie cell for each load, beside it (``repair_tie_fanout
   -separation 0.5`` for TIELO and TIEHI), after global placement.
6. Changed after: commit b1be2b2. Pass A's 3_place log:
   "Inserted 31 tie TIELOx1_ASAP7_75t_R instances", "Inserted 12 tie
   TIEHIx1_ASAP7_75t_R instances" (``build/ssu_top/logs/3_place.log``,
   lines 419-420); its electrical report is empty
   (``build/ssu_top/reports/3_place.electrical.rpt``).
