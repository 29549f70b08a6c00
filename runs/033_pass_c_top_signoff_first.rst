033 Pass C: ssu_top whole sign-off of record 031's build
========================================================

1. Date and commit: 2026-12-23 12:10-13:12, commit 72a0640 (pending rows of
   pass B removed); the top's 7_eco of record 031, the slice's run of
   record 032; signoff 1.6d.
2. Configuration: ``signoff/ssu_top.toml``, ``-j 8``, with ``--record``,
   beside ``make checks`` (record 034).
3. Command: ``make signoff-run-top`` (62 minutes).
4. Seen (the run's summary lines, ``reports/signoff/ssu_top_whole_c1.txt``;
   its figures stood in ``runs/signoff.csv`` until record 036 replaced
   them): SIGNOFF FAIL, 27 checks pass; failed:

   a. slack: ``output_setup/func/SS`` -2.46 ps, one endpoint,
      ``u_slice_6/scan_out[3]`` to ``scan_out[27]``; 29 of 30 items pass
      (setup and hold of both modes at every corner; hold +10.7 ps).
   b. ir: ``drop/VSS`` 3.67% against 2.4%, 25.7 mV at
      ``g_addr_q[2].u_addr_q.land_q[47]_reg`` (268.8, 83.7 um): the first
      row above the south slices, whose VSS rail no M5 strap reached (the
      1.0 um grid halo of record 031). VDD passes.

   Passed among others: crossings (the static ``scan_in`` entry), routing,
   drc (0 markers), lvs, clocks (slew and port skew at every corner),
   electrical, goals. Power 24.8 mW (TT), die 131,300 um2.
5. Decided: grid halo 0.5 um, apart from the rows' 1.0 um (commit
   d985e06); the top's ECO setup margin 20 ps (commit 8850fd8), since the
   ECO picks its port budgets' reference register before reading its SPEF
   (record 031, 3); the top built again (record 035).
6. Changed after: record 035.
7. Moved from the comments of ``flow/ssu_top/eco.tcl`` and
   ``flow/stages/eco.tcl`` (record 050): read before the SPEF, the top's
   ECO timed ``scan_out[27]`` against another reference register than
   sign-off's, 14 ps apart (records 033 and 035).
