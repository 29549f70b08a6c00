014 Slice ECO with hold buffers (scratch runs)
==============================================

1. Date and commit: scratch runs made between commits 7170fc2 and b1be2b2;
   recorded 2026-12-22 22:34 (commit b1be2b2, flow comments). Flow of
   b1be2b2 before commit, RTL of 10564a1, THREADS 8. No log kept: the
   stage's logs are named ``logs/7_eco*.log`` and pass A's run replaced
   them.
2. Configuration: ``ssu_slice``, stage 7_eco on the 6_final of record 009
   (hold +9.4 ps at FF), the flow's own extraction, SS and FF; hold repair
   run with a 5 ps margin although hold met.
3. Command: ``make slice-eco``, and the stage script outside make; the command
   lines are not recorded.
4. Seen (comments of ``flow/stages/eco.tcl``):

   a. 41 hold buffers for the 5 ps margin: the detailed router stopped
      with DRT-1231 (a pin without access point) at
      ``sub_data[75]_reg/SE``, a pin of no changed net, with no new cell
      within 2 um (``ssu_eco_repair``); with only the changed nets unrouted
      it stopped the same way (``ssu_eco_unroute_neighbours``); abutting a
      hold buffer, that pin had no access point left.
   b. Every placed cell locked after the repair: the new buffers were
      locked too, the detailed placer moved nothing and
      ``check_placement`` found 36 overlaps.

5. Decided: hold buffers only where hold is below 0 ps at SS or FF; cells
   that were there before the repair locked, the new ones legalised with
   one free site on each side; the nets of every cell within 1 um of a new
   cell in its row routed again with the changed nets; on DRT-1231 the
   named pin's net loses its wires and the router runs again, up to three
   runs.
6. Changed after: commit b1be2b2 (``ssu_eco_repair``,
   ``ssu_eco_unroute_neighbours``, ``ssu_eco_detailed_route``). Pass A: the
   slice's ECO adds no cell (hold met); the top's adds 172 cells and routes
   1,052 nets again in one detailed-route run (record 017). The retry after
   DRT-1231 has not run (README 5.8).
