010 Top clock tree: datapath gate left in the east end, and centred
===================================================================

1. Date and commit: 2026-12-22 18:53 (commit 7170fc2, which records both
   runs). Flow of 7170fc2 (the centred gate) and the same flow without the
   centring (the gate where the placer put it), RTL of 10564a1; 4_cts runs
   on the same placed top (90 um spine, 8 um east gap, 48 um east end,
   regions). THREADS not recorded (8 is the default from 7170fc2).
2. Configuration: ``ssu_top``, stage 4_cts; func, SS and FF; placement
   parasitics.
3. Command: stage 4_cts of the top (``make top-cts``) run twice on one
   3_place database.
4. Seen (``reports/cts/ssu_top_4_cts_gate_free.summary.txt``,
   ``ssu_top_4_cts_gate_centred.summary.txt``,
   ``ssu_top_4_cts_gate_centred.clock_latency.rpt``; README 5.6 of
   04156d3; comment of ``flow/ssu_top/clock.tcl``):

   ===========================  ======================  ======================
   figure (SS unless noted)     gate left east          gate centred
   ===========================  ======================  ======================
   mean clock latency           1,176.3 ps              839.6 ps
   sink latency min / max       849.6 / 1,533.1 ps      511.6 / 1,181.6 ps
   setup WNS / TNS              -209.7 ps / -3.83 ns    -157.8 ps / -2.60 ns
   hold WNS SS / FF             +9.7 / -39.3 ps         +8.0 / +4.9 ps
   cells (buffers)              54,896 (22,584)         52,173 (19,861)
   ===========================  ======================  ======================

   1. Gate left east: the ICGx1 drove 165 um back to the tree's root:
      219 ps and 467 ps of slew at its output, 166 ps more to the root
      buffer; the slices' branches were delayed by twelve buffers (370 ps)
      to match; latest flop ``g_addr_q[1].u_addr_q.land_q[12]_reg`` at
      1,533 ps (that run's ``4_cts.clock_latency.rpt``, not kept).
   2. Gate centred: the top's flops still spread from 827 to 1,182 ps; the
      slices' clock pins arrive at 512-542 ps and the slices' own trees
      add 444-514 ps. The late tail is 229 address-queue landing flops on
      leaf buffers up to 320 um from their branch
      (``clkbuf_leaf_0_clk_dp`` at x 115 um on ``clkbuf_6_5__f_clk_dp`` at
      x 434 um); ``repair_clock_nets`` did not move it (max 1,174 ps).

5. Decided: the datapath gate (``u_clk_rst.u_dp_icg.u_icg``, 5,651 of the
   top's 6,142 flops behind it) is placed at the centre of its sinks' box
   before the tree. The skew over the hierarchy (at most 100 ps, the
   requirements, Exit; design review DR-14) is not met by this alone.
6. Changed after: commit 7170fc2 (``ssu_top_centre_gate``). Pass A's top
   tree: mean latency 938.7 ps at 4_cts, skew over all flops of the
   hierarchy 358.8 ps at SS (records 017, 019); the leaf re-parenting
   named in README 5.4 is not done.
