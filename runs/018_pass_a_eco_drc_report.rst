018 Pass A: the 7_eco detailed route's DRC report lost
======================================================

1. Date and commit: found in pass A's top 7_eco (record 017, database
   2026-12-23 00:15); fixed and recorded 2026-12-23 01:41 (commit db35a51),
   the fix named in README 5.13 by commit fb62378 (01:42). Flow of 0e8aa8e,
   RTL of 10564a1, THREADS 8.
2. Configuration: ``ssu_top``, stage 7_eco, detailed route of the 1,052
   nets without wires (``ssu_eco_detailed_route``). The slice's 7_eco
   routed nothing (no changed net) and did not reach this code.
3. Command: ``make top-final`` (stage 7_eco).
4. Seen:

   1. The stage passed the router's command to ``tee`` in braces:
      ``tee -file $log {detailed_route -output_drc $drc -verbose 1}``
      (``0e8aa8e:flow/stages/eco.tcl``, line 162). ``$drc`` was not
      substituted: the router wrote its DRC report to a file named
      ``$drc`` in the working folder, empty (README 5.13). No such file is
      in the project's root now.
   2. ``build/ssu_top/reports/7_eco.drc.rpt`` does not exist. The stage's
      ``router_drc_markers`` read 0 from the missing file: ``ssu_drc_count``
      returned 0 for a missing file (``0e8aa8e:flow/lib/route.tcl``, line
      46).
   3. The router's own log reads "[INFO DRT-0199]   Number of violations =
      0." at its last iteration
      (``build/ssu_top/logs/7_eco.detailed_route_1.log``, line 452;
      ``build/ssu_top/logs/7_eco.log``, line 1714). Sign-off's routing and
      DRC checks pass on the result (records 020, 022).

5. Decided: pass A's top routing stands on the router's log and sign-off's
   DRC; the stage passes the command as a list and stops when the report
   is missing.
6. Changed after: commit db35a51 (``tee -file $log [list detailed_route
   -output_drc $drc -verbose 1]``, then ``error "7_eco: the router wrote no
   DRC report ($drc)"``). Pass A has not run the fixed stage (README
   5.13). README 5.13 also lists the routing stages'
   ``ssu_drc_count`` reading a missing report as 0 as open at pass A's
   flow.

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/lib/route.tcl``, marker count: Pass A's ECO read 0 from a
      report that was never written.
