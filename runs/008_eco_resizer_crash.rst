008 ECO: OpenROAD's resizer on the routed database
==================================================

1. Date and commit: runs made between commits caa20a8 and b1be2b2; recorded
   2026-12-22 18:53 (commit 7170fc2: stage 7_eco "stops in the resizer,
   open"), 19:00 (04156d3, README 5.5) and 22:34 (b1be2b2, own Vt swaps).
   RTL of 10564a1.
2. Configuration: ``ssu_slice``, the ECO stage on the routed, filled 6_final
   with the flow's own extraction, SS and FF; THREADS 4 for the first ECO,
   8 from 7170fc2.
3. Command: ``make slice-eco`` (stage ``flow/stages/eco.tcl``) and scratch
   runs of the same script.
4. Log lines: lost. The logs the sources name (``logs/eco.log`` of the
   first ECO, ``logs/7_eco.log`` of 7170fc2) were overwritten:
   ``build/ssu_slice/logs/7_eco.log`` now holds pass A's run (record 015),
   which calls no resizer setup repair, and holds no signal 11 or
   RSZ-0074 line. What exists, quoted:

   a. First ECO, rebuffering on: "crashed there (signal 11 in
      grt::GlobalRouter::getPinGridPositions from
      rsz::Resizer::makeBufferedNetGroute; first slice ECO, logs/eco.log)"
      (comment of ``flow/stages/eco.tcl`` at commit 7170fc2).
   b. First ECO, ``global_route -start_incremental`` on the routed
      database: "could not rebuild its routes from the stored guides
      (GRT-0304, then RSZ-0074 in repair; first slice ECO, logs/eco.log)"
      (same file and commit).
   c. Stage 7_eco of 7170fc2, buffering off: "OpenROAD's resizer stops
      with signal 11 (addDirtyNet from swapMaster) on the routed slice:
      stage open" (commit message of 7170fc2); "first in rebuffering
      (grt::GlobalRouter::getPinGridPositions), and with buffering off in
      a Vt swap (grt::GlobalRouter::addDirtyNet from
      odb::dbInst::swapMaster; logs/7_eco.log): the global router's
      database callbacks are live on a database read with its routes but
      no global route" (header of ``flow/stages/eco.tcl`` at 7170fc2).
   d. Scratch run after a fresh global route: "after a fresh global route
      that skips routed nets, with RSZ-0074 (logs/7_eco.log, commit
      7170fc2 and scratch runs)" (``flow/stages/eco.tcl`` from b1be2b2).

5. Seen: no ECO result; the slice stayed at -17.9 ps (record 007).
6. Decided: setup on the routed database by the stage's own Vt swaps
   (R to L, L to SL on the worst path's slowest stage, else its capturing
   flop): the flavours share footprint and pins, so no wire changes. The
   resizer only inserts hold buffers, only where hold misses. No
   buffering, sizing across footprints or slew repair after routing
   (README 5.8).
7. Changed after: commit b1be2b2 (``ssu_eco_vt_swap``); pass A's slice ECO
   goes from -3.6 to +3.0 ps with 8 swaps (record 015). The top's 338 slew
   and 7 capacitance misses at sign-off stay unrepaired (record 020).
