050 The ECO routes only the changed nets again; cause of the DRT-1231 stops
===========================================================================

1. Date and commits: 2026-12-25 22:55 to 2026-12-26 00:45 (UTC), branch
   eco-1.1 from commit 019cf25; the flow of this record's commit (stage
   7_eco: ``flow/stages/eco.tcl``, ``eco_lib.tcl``, the new
   ``eco_route.tcl``), RTL of commit 6529632, OpenROAD 26Q2. The inputs
   are those of the release run of record 048, read only: its 6_final
   (the release run of 3929f3e, record 047 d; fa9a4d9 changed only stage
   7_eco, so its 6_final is the same database), the logs of 3929f3e's
   stopped 7_eco that survive, and fa9a4d9's 7_eco.
2. Configuration: ``ssu_top``, stage 7_eco by hand with make's
   environment (BLOCK ssu_top, THREADS 8, SIGNOFF_MODE func), SS and FF,
   the flow's SPEF (6_final.spef), in a scratch build folder holding a
   copy of the release run's ``build/ssu_top`` (6_final and its reports),
   ``build/kit``, ``build/views`` and ``build/ssu_slice/abstract``. The
   stages repeat at a fixed thread count (record 046 c), so the repair
   inserts the two cells of record 048 a. Probes on the same 6_final, in
   OpenROAD processes of their own: (a) guides and wires counted; (b) the
   router's own check (``drt::check_drc``) of the whole block as read,
   then after the ECO's 146 Vt swaps; (c) the pins and access points of
   ``u_uop_buf.a_q[32]_reg``; (d) a scan of every wire end on the edges
   of the router's workers (a Python scan of 6_final.def and the kit's
   cell LEFs, then the stage's own ``ssu_eco_edge_nets``).
3. Commands (probes (d) and (h): ``runs/probes/050_wire_ends.py``,
   ``runs/probes/050_final_read.tcl``): ``openroad -no_init -no_splash -exit flow/stages/eco.tcl``,
   then ``flow/stages/eco_retime.tcl``, each under ``/usr/bin/time -v``,
   with BUILD_DIR on the scratch folder (``make top-eco``'s environment);
   whole-machine memory sampled every 20 s.
4. Seen:

   a. What is left of the stopped run of 3929f3e: the log of its run
      again (``7_eco.detailed_route_2.log``) only; the first run's log
      and DRC report were replaced by fa9a4d9's run of the same names.
      The run again read 609,234 guides, and its first pass began at
      "Completing 10% with 257 violations", then 515, 365, 362.
   b. Guides. 6_final holds 609,179 guides on 65,196 nets (probe a).
      Global routing with some nets unrouted keeps every routed net's
      guides: 3929f3e's run read 609,234 (22 nets unrouted), this run
      609,192 (7 nets), and the stage's count of the other nets' guides
      before and after its global route differs by 0 (figure
      ``guides_changed_elsewhere``). The guides are not the cause.
   c. The run again in the same process. The router keeps its design
      between ``detailed_route`` calls of one OpenROAD process: on a
      second call it updates instances and nets from the database but
      keeps the markers of the run before (OpenROAD source,
      ``TritonRoute::initDesign``: an existing design is updated, not read
      again). Hence the 257 markers at its start, which were the stopped
      run's count, and a run that worked on markers of wires already
      gone.
   d. Cause of DRT-1231. Where any net of the database has wires, the
      router routes incrementally: its passes take every routed net into
      the workers they route (7 gcells of 0.570 um; the first three passes
      at offsets of 0, -2 and -5 gcells, the first two over every worker
      of the block: 19 and 21 min here against 1 min 21 s for the third),
      find the net's pins where its wire ends on them, and stop with
      DRT-1231 when none of such a pin's access points lies inside the
      worker (OpenROAD source as published, ``FlexDR::main``,
      ``FlexDRWorker::initNets``, ``FlexDRWorker::initNet_term``; the
      published version may differ from 26Q2 in detail). The
      router splits wires at its workers' edges, and an end that it
      wrote exactly on an edge, inside a pin that crosses that edge,
      puts the pin into the worker on one side while its access points
      lie on the other. ``u_uop_buf.a_q[32]_reg/D``: M2 pin from x 2.822
      to 2.974 um, preferred access point at x 2.853 um; its net's wire
      (``net20099``) ends, truncated, at x 2.850 um, the edge of the
      second pass's workers (5 x 0.570 um). The scan (probe d) finds
      three such pins in the whole of 6_final, each on a pass's edge:
      ``a_q[32]_reg/D`` (second pass: the stop of 3929f3e, record 048
      a), ``u_merge_plan.rec_c_q[45]_reg/SI`` and ``lw_data[171]_reg/SI``
      (third pass; the first is the pin of the third-pass stop of
      7aeae70's run, record 047 a, another build whose database is not
      kept). No other standard-cell pin; 29 slice pins (M5) have a wire end
      on an edge and are left out of the step, since the wire meets a
      block's pin at its access point (not checked point by point; run g
      routed without a stop). The stopped
      pin lay 213 um from either new cell (x 2.5 um against 216 um) and
      its net was not touched: neither the cells' padding nor their
      placement took its access.
   e. The router's check of 6_final as read (probe b): 825 markers, none
      with a supply net (541 end-of-line keep-out, 115 metal spacing, 73
      end-of-line, 69 corner spacing, 27 minimum width; 543 of them at x
      400 um and more), where 5_route ended at 0. The probe took 7 min and
      45.6 GB peak, over the 32 GB allowed on this machine (the first
      whole-block check run here); its second check, after the swaps, was
      ended by signal 9 and wrote nothing. Not run again.
   f. First scratch run, without the wire-end step: the same repairs as
      record 048 d, route started in its own process at 23:17; ended by
      hand in pin access at 23:19 once (d) was known. The stage took the
      ended run for a failure and went on to the whole-block route
      (figure ``whole_block_route`` 1), ended by hand too.
   g. Second scratch run, this commit's flow (one change made after it,
      point 5 c), 23:20:34 to 00:19:28, status 0, 58 min 57 s: before
      repair setup -54.0 ps, hold +53.7 ps at SS and +8.7 ps at FF; 151
      Vt swaps, one BUFx2 R on ``uop_ready_reg``'s clock and one on its
      scan input, one slew swap, 2 new cells, 4 changed nets, the 3 nets
      of (d) (figure ``edge_nets``), 7 nets unrouted, no global-route
      overflow; database written for the route at 23:26:20. Detailed route
      in its own process, one run: pin access 3 min 53 s, markers after
      each pass 126, 104, 104, 2, 0 (figure ``route_markers_run_1``),
      43 min 19 s, 27.15 GB peak in the router's process, no DRT-1231.
      The stage process held 4.6 GB beside it, so the stage's two
      processes peaked at about 31.8 GB (``/usr/bin/time``: 27.8 GB for
      the largest). The first pass's 126 markers: 106 metal spacing (73
      on M2, 33 on M1), 12 shorts, 2 end-of-line, 6 end-of-line keep-out;
      after the second pass 104 metal spacing (71 on M2, 33 on M1), every
      one on a clock net of the tree (most on its trunk nets,
      ``clknet_0_*``), 63 of them against VDD or VSS, spread over the
      whole width (report ``7_eco.drc.rpt-1.rpt``). 61 nets' wires differ
      from 6_final: the 7 unrouted and 54 that the router moved in later
      passes; 32 of the 61 are clock nets. Closing steps in a third process
      (``logs/7_eco.finish.log``). Closing report (own extraction, the SDC
      read before it, as the stage has always reported): setup -18.5 ps
      (``u_slice_3`` to ``scan_out[13]``), hold +38.2 ps at SS and -4.3
      ps at FF (``scan_in[17]`` into ``u_slice_4``), both port paths
      against the port budgets' reference register; 6_final's own
      closing report reads the same -4.3 ps at FF. Clock mean latency
      790.1 ps at SS (6_final 789.9 ps). 59,916 cells, SLVT 12.9%, chains
      801, 808, 808, 809, 808, 808, 809, 609 flops.
   h. Second pass (``eco_retime.tcl``, SPEF then SDC as sign-off reads
      them), 00:21:13 to 00:23:36, 3.4 GB: setup +20.1 ps at SS, at the
      top's 20 ps ECO margin, no pin over the slew limit, worst
      capacitance ``_41120_/Y`` 19.77 fF on 23.04 fF; no swap, the
      database stands. The same reading by a probe run on the final
      database: hold +53.8 ps at SS and +8.4 ps at FF
      (``g_addr_q[1].u_addr_q.e_p[5]_reg/SI``); before repair it read
      +53.7 and +8.7 ps. Record 048 d's whole route ended at setup
      +11.0 ps, hold +51.1 / +17.3 ps (SS / FF) by sign-off.
   i. Other OpenROAD and Yosys runs went on the machine during (g):
      whole-machine memory in use peaked at 46.5 GB of 48.3 GB at 23:59.

5. Decided:

   a. Stage 7_eco routes again only the nets whose pins changed and the
      nets of (d); each detailed route runs in an OpenROAD process of its
      own, so that a run again starts from a new router state; on a
      DRT-1231 stop every net of the named pin's instance loses its wires
      too, up to three runs; the whole block is routed again only where
      no run ends at 0 markers (figure ``whole_block_route``, 0 in g).
      The closing steps run in a process of their own on the routed
      database. Against record 048 d on the same input: 7 nets and 43 min
      of router time in place of 65,198 nets and 1 h 49 min, 27.2 GB in
      place of 31.3 GB, and the closed route kept for all but 61 nets.
   b. The router's DRC report after each pass is kept
      (``-drc_report_iter_step 1``): the first pass's report of 3929f3e's
      run was lost.
   c. A run that ends without a routing result (crash, kill) stops the
      stage with an error, in place of the whole-block route of (f); made
      after run (g), not run.
   d. Not shown: whether the 825 markers of (e) come from stage 6_final
      or from reading a routed database back (a check of 5_route.odb
      needs the same 45 GB); the partial route repaired those it met in
      its passes. The hold reading at FF of (g) is the closing report's
      (SDC before the extraction); (h) gives the reading in sign-off's
      order. No sign-off ran on this database: the partial route is not
      signed off until a release run of this commit.
   e. Run histories in the comments of the five ECO files moved to their
      records, with the record number left in the comment: records 033
      and 045 gain a point for the figures they did not hold.
6. Changed after: this record's commit. Excerpts: the stage's summary
   (``reports/route/ssu_top_7_eco_050.summary.txt``) and the router's
   pass lines (``reports/route/ssu_top_7_eco_050_route_run1.txt``).
