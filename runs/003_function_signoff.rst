003 Function sign-off at commit 10564a1
=======================================

1. Date and commit: 2026-12-22 05:26 (commit 4a996a8, which records the
   runs). RTL, bench and model of 10564a1.
2. Configuration: both levels, sign-off groups design, bench, coverage and
   mutants; ``-j 4``; RTL simulation (no layout, no corner).
3. Command: ``signoff run signoff/ssu_slice.toml --only
   design,bench,coverage,mutants -j 4`` and the same for ``ssu_top``;
   ``make test`` (the CI entry) after it.
4. Seen (README 3.2 of commit 4a996a8; commit message of 10564a1):

   1. design and bench (12 runs) pass at both levels; the slice is tested
      through the top's bench, all eight copies.
   2. Coverage, lines / branches: slice 99.8% / 99.2%, top 99.8% / 99.1%.
   3. Mutants: slice 23 of 30 caught against a bar of 26 (control 20 of
      20): open; top 26 of 30 (control 19 of 20): pass. The three tests of
      10564a1 (exact BIST duration, a lone contiguous 2 x 64-bit store at
      offset 8, ``lane_ready`` low by edge 5 of a reset) did not raise the
      slice's count: its seven survivors change nothing at the ports
      (docs/review.md, "Known mutant survivors").
   4. Bench figures: ``bench_merge_ports`` 4, ``bench_latency_cycles`` 9
      (at most 9), ``bench_contig_cycles`` 70, ``bench_scatter_cycles`` 261
      (at most 265), ``bench_contig_misaligned_cycles`` 70,
      ``bench_busy_pct`` 100.
   5. Verdicts: SIGNOFF PARTIAL at both levels (slice: mutants open).
      ``make test`` passed in 11 minutes (commit message of 4a996a8).

5. Decided: the slice's mutant row stays open (tb/pending, later
   signoff/pending) with a reason for each survivor; no RTL change for
   them. RTL freeze is later declared at 10564a1 (README 6): ``rtl/`` has
   not changed since.
6. Changed after: pass A (records 015-022) runs on this RTL.
