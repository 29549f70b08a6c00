005 Top clock root scratch runs
===============================

1. Date and commit: runs made between commits 3584b3a and caa20a8; first
   recorded 2026-12-22 07:30 (commit caa20a8, flow comments). RTL of
   81c7646 (named 346497e in the comments). Flow uncommitted; no report
   kept (the comments name ``4_cts.setup_paths.rpt`` of those runs, since
   overwritten).
2. Configuration: ``ssu_top``, stage 4_cts, func, SS and FF, placement
   parasitics; 90 um spine; THREADS 4.
3. Command: stage 4_cts of the top (``make top-cts``); not recorded further.
4. Seen (text of the flow comments, ``flow/ssu_top/floorplan.tcl``):

   a. Root clock mux (INVx2 and AO22x2 of ``clk_rst``, specification 10.1)
      left to the placer: placed mid-spine; the ``clk`` port's driver saw
      52 fF of wire, 395 ps of slew and 294 ps to the mux; tree latency
      1,275 ps at SS.
   b. Mux fixed beside the ``clk`` pin, the AO22x2 driving the root net
      alone: 43 fF of wire to the first tree buffer, 345 ps of slew, 223 ps
      of wire.
   c. The datapath's root gate and its enable flop placed in the east-end
      region (so that the gated tree starts there): hold at FF -110.8 ps
      (TNS -11.4 ns), against -31.0 ps (TNS -0.1 ns) with both free.

5. Decided: root mux fixed beside the ``clk`` pin, a BUFx12 beside it
   driving the root net; the datapath gate and its enable flop stay out of
   the east-end region (its place before the tree: record 010).
6. Changed after: commit caa20a8 (``ssu_top_clock_root``, ``top_east_cells``
   empty).
