006 Slice: first clock tree, route and final stage
==================================================

1. Date and commit: runs made before commit caa20a8; first recorded
   2026-12-22 07:30 (caa20a8, flow comments and commit message). RTL not
   recorded (81c7646 or 10564a1). Flow uncommitted until caa20a8; the
   reports the comments name (``build/ssu_slice/reports/4_cts.clock_latency.rpt``,
   ``4_cts.clock_sinks.rpt``, ``6_final.summary.txt``) were overwritten by
   later runs.
2. Configuration: ``ssu_slice``, stages 4_cts to 6_final and sign-off's
   clocks and slack checks; SS, TT, FF; THREADS 4.
3. Command: ``make slice-final`` stages and ``signoff run
   signoff/ssu_slice.toml``; not recorded further.
4. Seen (text of the flow comments):

   a. First slice 4_cts: the tree builder put the staging SRAMs on a macro
      tree of their own: SRAM ``rclk`` at 625 ps against 437-583 ps at the
      flops (``flow/ssu_slice/clock.tcl``, ``ssu_cts_detach``).
   b. Scratch 4_cts with the SRAM clock pins on buffers of the leaves'
      size (BUFx8): the SRAMs' two 25 fF pins were clocked 30 ps after the
      flops, the tail of 81 ps of skew (``ssu_cts_macro_buf``).
   c. SRAM clock pins hung on leaf nets: four leaves at 87 ps of slew at
      TT against sign-off's 60 ps (sign-off clocks check,
      ``u_pack.fa_q[8]_reg/CLK``) (``flow/lib/clock.tcl``).
   d. Hold repaired to a 10 ps margin: +6.1 ps at FF on global-route
      parasitics, -1.4 ps on the flow's extraction, -0.12 ps at sign-off
      (``scan_in[3]`` to ``u_ctl.lv_q_reg/SI``) (``ssu_hold_margin``).
   e. First slice 6_final with RVT fillers only: DPL-0050, "no fillers
      found for LVTN" (``flow/stages/final.tcl``, ``flow/stages/eco.tcl``).

5. Decided: SRAM clock pins off the tree during CTS, then on a BUFx12 of
   their own beside the leaf buffer, behind the same gate; hold margin
   18 ps; fillers of every Vt flavour.
6. Changed after: commit caa20a8; the routed slice of that commit is the
   one signed off in record 007 (hold +9.6 ps at FF).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/lib/clock.tcl``, macro clock pins: Hung on leaf nets, the SRAM
      clock pins (25 fF each) slowed four leaves to 87 ps of slew at TT,
      over sign-off's 60 ps (first routed slice, sign-off ``clocks``:
      ``u_pack.fa_q[8]_reg/CLK``).

   b. ``flow/ssu_slice/clock.tcl``, hold margin: Repaired to 10 ps, the
      first routed slice read +6.1 ps at FF on global-route parasitics, -1.4
      ps extracted and -0.12 ps at sign-off (``scan_in[3]`` to
      ``u_ctl.lv_q_reg/SI``).

   c. ``flow/ssu_slice/clock.tcl``, macros off the tree: First slice run,
      4_cts: SRAM ``rclk`` at 625 ps against 437-583 ps at the flops.

   d. ``flow/ssu_slice/clock.tcl``, SRAM clock buffer: With the leaves'
      BUFx8 the SRAMs' two 25 fF pins were clocked 30 ps after the flops,
      the tail of the slice's 81 ps of skew.
