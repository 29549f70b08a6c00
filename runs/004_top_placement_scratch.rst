004 Top placement scratch runs: east end and placement regions
==============================================================

1. Date and commit: runs made between commits 3584b3a and caa20a8; first
   recorded 2026-12-22 07:30 (commit caa20a8, flow comments). RTL of
   81c7646 (the comments name 346497e, which changes no RTL). The flow was
   uncommitted; no database or report of these runs was kept.
2. Configuration: ``ssu_top``, stage 3_place, func, SS, placement
   parasitics; 90 um spine, 8 um east gap; THREADS 4 (the default then).
3. Command: stage 3_place of the top (``make top``, and the stage script
   outside make); the command lines are not recorded.
4. Seen (text of the flow comments of caa20a8; the pictures were scratch
   files, one under ``/tmp``, not kept):

   a. East-end units and their logic in a region over the full 68 um east
      end: the placer packed them into the region's first 25-30 um at the
      target density and left the rest empty
      (``flow/ssu_top/floorplan.tcl``, ``top_east``).
   b. An east-end region 160 um tall (to shorten the merge loop's wires):
      the detailed placer could not legalise the buffers that
      ``repair_design`` added (DPL-0036, 36,717 buffers)
      (``top_east_region_h``).
   c. The east-end flops alone in the region, their logic free: the logic
      spread along the spine; setup -581.7 ps at 3_place, ``credit_w[0]``
      to ``credit_w[2]`` over seven wire buffers (``ssu_top_regions``).
   d. Logic shared by the east end and the flops outside the regions
      (``uop_dec``, ``seq``) placed in the east end: ``uop_valid`` to
      ``uop_ready_reg`` crossed the spine twice, -62.3 ps at 3_place
      (``ssu_top_regions``).
   e. The detailed placer with the regions kept did not finish a first
      legalisation in 17 minutes (3_place log)
      (``ssu_block_after_global_place``).
   f. First stitched top, 3_place: a chain ended far from its port,
      ``o_mask_q[8]`` to ``scan_out[36]`` over 430 um; ``scan_out`` is
      timed in the functional mode too (``flow/lib/scan.tcl``).

5. Decided: east end 48 um (about 50% full; the outline 488.6 x 257.6 um,
   1.90:1); the east-end region the full core height (245 um); regions
   for the east end and for each column's select cones, cones of the other
   flops left free; regions dropped after global placement; each chain
   ends at the end nearer its ``scan_out`` port.
6. Changed after: commit caa20a8 (``flow/ssu_top/floorplan.tcl``,
   ``flow/lib/scan.tcl``). Pass A places every region member inside its
   region (19,044 of 19,044 east end, 1,707 of 1,707 a column;
   ``reports/place/ssu_top_summary.txt``).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/lib/scan.tcl``, chain ends: First top run, 3_place:
      ``o_mask_q[8]`` to ``scan_out[36]``, 430 um.
