022 Pass A: ssu_top whole sign-off, second run
==============================================

1. Date and commit: 2026-12-23 02:55 (commit df9572f, which records the
   run); run 01:32 to 02:39 (file times of ``build/signoff/ssu_top_rerun/``).
   Databases of record 017 (flow of 0e8aa8e, RTL of 10564a1);
   configuration and pending rows of commit 4994982; signoff 1.6d.
2. Configuration: as record 020 (``-j 8``, patience 4), without ``--record``.
3. Command: ``signoff run signoff/ssu_top.toml -j 8 --out
   build/signoff/ssu_top_rerun``.
4. Seen (``reports/signoff/ssu_top_whole.txt``,
   ``build/signoff/ssu_top_rerun/report.json``):

   1. SIGNOFF OPEN: 27 checks pass, structure, goals (5 of 5) and record
      (25 of 25 figures within 2% of ``runs/signoff.csv``) among them;
      open (signoff/pending): slack, clocks, electrical. Not applicable:
      frozen, antenna, levels, faults.
   2. Every figure equals record 020's: setup -171.4 ps at SS, hold
      -5.1 ps at FF, port-register skew 120.3 ps, 338 slew and 7
      capacitance misses, IR VDD 1.314%, power 25.16 mW.

5. Decided: the top stands at SIGNOFF OPEN for pass A; neither level is
   signed off (only SIGNOFF PASS is).
6. Changed after: commit df9572f (excerpt, README 3.6). The next pass
   starts from the open rows: the top's clock tree (README 5.4), the
   ``uop_valid`` and ``scan_in`` paths (5.2), hold (5.3), slew after the
   ECO (5.5).
