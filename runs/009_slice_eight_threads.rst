009 Slice at 8 threads
======================

1. Date and commit: 2026-12-22 18:53 (commit 7170fc2, which records the
   run). Flow of 7170fc2, RTL of 10564a1.
2. Configuration: ``ssu_slice`` to 6_final; THREADS 8; func, SS and FF; the
   flow's own extraction.
3. Command: the slice's stages to 6_final at THREADS 8 (``make
   slice-final``); the command line is not recorded.
4. Seen (``7170fc2:reports/route/ssu_slice_6_final_8threads.summary.txt``;
   README 5.5 of 04156d3):

   1. Setup -3.6 ps (TNS -3.6 ps, one endpoint, ``u_pack.seg_q[104]``);
      hold +32.0 ps at SS, +9.4 ps at FF; 0 router markers.
   2. 25,853 cells (4,926 buffers), 56.5%, SLVT 1.7%; clock mean latency
      454.4 ps at SS, sink skew 70.4 ps.
   3. The slice's stages to 6_final are those of caa20a8 (``git diff
      caa20a8 7170fc2`` changes no slice stage before the ECO); at THREADS
      4 they read -19.7 ps on the same kind of extraction (record 007).
      The result depends on the thread count.

5. Decided: THREADS default 8, pinned, so runs repeat exactly (Makefile).
6. Changed after: commit 7170fc2 (``THREADS ?= 8``). Pass A's slice, built
   again on the same flow, reads the same 6_final figures
   (``build/ssu_slice/reports/6_final.summary.txt`` of 21:50, replaced by
   the next run of that stage; record 015).
   ``flow/lib/common.tcl`` still says "default 4".
