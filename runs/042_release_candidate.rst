042 Release run of commit df85e2a: make signoff from a clean checkout
=====================================================================

1. Date and commit: 2026-12-23 18:30 to 23:38 (5 hours 8 minutes), commit df85e2a, a clean clone
   with an empty build folder (every stage from synthesis); signoff 1.6d.
2. Configuration: ``make signoff`` (THREADS 8; sign-off ``-j 6`` for the
   slice, ``-j 8`` for the top, both with ``--record``; the own checks at 4
   threads). Beside it, for part of the time: a CI dry run (THREADS 4),
   the scratch runs of records 039-041 and 043.
3. Command: ``make signoff``; its step table is in ``reports/signoff/
   make_signoff_summary.txt``.
4. Seen:

   a. Slice flow (``reports/route/ssu_slice_7_eco.summary.txt``): the same
      figures as record 039 c: 7_eco setup +1.7 ps, hold +19.6 / +6.5 ps
      (SS / FF), 139 Vt swaps, 0 router markers, 25,772 cells, 58.0% routed,
      SLVT 2.1%.
   b. Slice sign-off (``reports/signoff/ssu_slice_whole.txt``): SIGNOFF
      PASS, 28 checks; setup +1.65 ps, hold +6.50 ps, power 13.918 mW, die
      7,594.1 um2.
   c. Top flow (``reports/route/ssu_top_7_eco.summary.txt``): 3_place
      -118.0 ps; 4_cts -7.0 ps; global route -111.5 ps before its repair,
      -61.5 ps / -119.6 ps after (``scan_out[38]`` from an east-end chain's
      last flop, 540 um from its port; record 041); 5_route -34.6 ps; 6_final
      -48.0 ps (``scan_out[31]`` from ``u_slice_7``). 7_eco: 131 Vt swaps
      to +19.9 ps by the ECO's own reading, then hold at FF (-4.1 ps) by 335
      new cells, 2,705 nets routed again, 0 markers; its closing report reads
      -47.6 ps on ``scan_out[31]``, a reading that sign-off does not share
      (record 043); hold +44.1 / +7.8 ps; 60,159 cells, 53.1%, SLVT 13.3%.
   d. Top sign-off (``reports/signoff/ssu_top_whole.txt``,
      ``ssu_top_setup_miss.txt``): SIGNOFF FAIL, 26 checks pass; three fail
      by small margins. Slack: setup -10.4 ps at SS on one endpoint of
      14,015, ``st_col_v[0]_reg`` to ``col_data[214]_reg`` (the column
      select across the spine, 1,162 ps of data path, four of its repeaters
      still LVT); every port path meets its budget; hold +18.2 ps.
      Electrical: slew 332.9 ps at ``col_data[1952]_reg/D`` and 323.2 ps at
      ``_41185_/Y`` against 320 ps. Clocks: port-register skew 63.9 ps at TT
      and 66.9 ps at FF against 62.5 ps (earliest
      ``u_bist_ctl.info_q[6]_reg``; pass C met it). Power 24.793 mW; IR,
      DRC, LVS, routing, crossings, goals, mutants, coverage pass.
      ``runs/signoff.csv`` holds both runs' figures (written by
      ``--record``, which writes on a failed run too).
   e. Own checks (``reports/timing``, ``power``, ``ir``, ``figures``,
      ``scan``): status 1. Flat setup -10.4 ps (the column-select path),
      flat hold met in both modes (shift FF +5.9 ps; pass C -13.2 ps), every
      ``scan_out`` path met flat (pass C -15.8 ps); core-clock skew 109.9 ps
      at SS (miss; the top's own flops) and 93.0 ps at FF; idle 5.08% of
      71.365 mW; IR 2.608% / 1.988% at 1.25 x peak; SLVT 2.15% / 13.31%;
      chains flush. Four-state simulation and hand-off (18 files) pass.

5. Decided: release 1.0 is not marked; the top's three sign-off misses and
   the flat skew are listed (README, section 5) with their next steps.
6. Changed after: documents and records only.

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_top/clock.tcl``, leaf trim: Release run: ``u_icg_n4``'s 26
      sinks over 49 ps, the east end's 5,289 over 30 ps at placement. On the
      release build that gave 109.9 ps of core-clock skew at SS over the
      hierarchy (own checks) and 63.9 ps of port-register skew at TT
      (sign-off ``clocks``).
