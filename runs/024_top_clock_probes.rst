024 Top clock structure probes (scratch)
========================================

1. Date and commit: 2026-12-23 04:10-04:50, before commit 7f21fba, which
   holds the structure. RTL of 10564a1; pass A's top 3_place.odb (die
   500.688 x 267.840 um) with pass A's slice views (s1) and with the views
   of the resized slice's 7_eco (s2 to s4).
2. Configuration: ``ssu_top``, 4_cts's tree and balance alone (no repair),
   THREADS 4, SS and FF loaded, placement parasitics.
3. Command: a scratch script that sources the flow library and
   ``flow/ssu_top/clock.tcl``, runs ``ssu_block_cts``, legalises, reports
   the sinks.
4. Seen (logs in the scratch folders; the last probe's balance lines in
   ``reports/cts/ssu_top_probe_s4.balance.txt``):

   1. s1 and s2, one subtree a kind east of the slices and one in the spine:
      the spine subtrees spread over 57 ps (gated) and 71 ps (ungated); the
      slices' pins arrived at 510 ps, 200 ps of it in the slice tree from C,
      and set the target (800-856 ps).
   2. s3, subtrees by trunk node: each group within 2-18 ps, the east end's
      26 ps; the balance's fixed count of 30 ps a buffer overshot and raised
      the target in its second round (143 buffers, then 9 more).
   3. s4, re-padding each chain by its own measured delay: 3 rounds, the
      target held at 819.7 ps; top groups 790-843 ps, the slices' flops
      about 780-847 ps (pins 526 ps plus the view's 254-321 ps): about
      67 ps over the hierarchy at placement, against 359 ps of pass A's
      flat check (record 019).
5. Decided: the structure of s4 (specification 10.9).
6. Changed after: commit 7f21fba; the top rebuilt with it (record 026).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_top/clock.tcl``, header: Pass A used the stock builder
      under the root gate moved to its sinks' centre: a 9-level H-tree, 959
      ps of mean latency at SS, the slices' flops 100 ps before the top's
      and 359 ps of skew over the hierarchy.
