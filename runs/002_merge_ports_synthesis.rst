002 Top synthesis at MERGE_PORTS 2, 3 and 4
===========================================

1. Date and commit: 2026-12-22 04:05 (commit 1bcdffc, which records the
   runs). Synthesis script ``flow/lib/synth.tcl`` of 3584b3a, RTL of
   81c7646.
2. Configuration: ``ssu_top``, stage 1_synth; Yosys, RVT and LVT at SS,
   flat, ``ssu_slice`` as a black box; MERGE_PORTS 2 and 3 from copies of
   ``rtl/top/ssu_top.sv`` with that default, 4 from the RTL as committed.
3. Command: the 1_synth rule of ``make top`` (``yosys -c
   flow/lib/synth.tcl``) on each copy; the slice at its default.
4. Seen (``reports/synth/ssu_top_mp2.txt``, ``_mp3.txt``, ``_mp4.txt``;
   README 3.1):

   1. ``ssu_top``: 34,647 cells at 2 ports, 34,490 at 3, 34,865 at 4
      (6,142 flops); the estimate is 16,000 (the requirements, 3).
   2. ``ssu_slice``: 23,341 cells (2,952 flops) against 25,000.
   3. Block at 4 ports: 221,593 cells against 216,000 (the requirements,
      preamble); 236,362 as placed (record 001).
   4. Across 2-4 ports the top moves by 375 cells, 0.17% of the block,
      less than the spread of the mapper's results. The top's size is set
      by the four 512-bit column port registers (2,048 flops), the open
      line and line-write registers (about 1,200 flops), the eight address
      queues (1,176) and the plan-record pipeline, at any port count.

5. Decided: MERGE_PORTS = 4, the planned count (the requirements, 1 and 3:
   contiguous throughput in proportion to the ports); the count does not
   decide it. Nothing padded or cut.
6. Changed after: none in the RTL; README 3.1 states the choice. The top's
   limits keep 32,000 logic cells planned, 48,000 at most; the top reads
   32,099 logic cells at pass A (record 020).
