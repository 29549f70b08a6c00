044 Closure build: the top's leaf trim and 7_eco's second pass
==============================================================

1. Date and commits: 2026-12-24 from 03:01 UTC, in the working checkout with
   an empty build folder (every stage from synthesis); the slice's stages
   and the top to 3_place at commit f692a7f (the flow of df85e2a), the ECO's
   second pass from 73bc130, the top's clock from 046a791. The slice's
   inputs are the same content at every one of these commits (its stamps
   did not change), and its 7_eco database came out identical to the
   release run's (record 042). signoff 1.6d.
2. Configuration: THREADS 8 for every stage; sign-off ``-j 6`` (slice).
3. Commands: ``make slice-final slice-views top-place``, then by hand the
   second pass on scratch copies of the slice, ``make top-cts`` three times
   (4_cts alone, the trim under development), ``make signoff-run-slice``,
   ``make top-final``.
4. Seen:

   a. Slice: 7_eco setup +1.7 ps, hold +19.6 / +6.5 ps (SS / FF), 139 Vt
      swaps, 0 markers: record 042's figures. Sign-off (``make
      signoff-run-slice``, ``--record``): SIGNOFF PASS, 28 checks; setup
      +1.65 ps, hold +6.50 ps, 13.918 mW (runs/signoff.csv unchanged).
   b. 7_eco's second pass, scratch, on copies of the slice's files in a
      scratch build folder, with ``rerouted_nets`` set to 5 in the copied
      summary so that the pass runs: on 7_eco.odb and its SPEF, no swap
      (+1.7 ps, no cell left on the 50 worst paths); on 6_final.odb and
      6_final.spef taken as 7_eco, 139 swaps to +1.7 ps, hold +6.5 ps at
      FF, the first pass's figures; the same with the hold floor set to
      25 ps (a copy of the script), 10 swaps undone (hold at SS under 25 ps
      or at FF under the 11.3 ps where it stood), 129 kept, -2.1 ps.
   c. Top 3_place: -118.0 ps, as record 042. 4_cts, first trim (one pass,
      masters tried in place, no new wire estimate between tries): leaves'
      middles 782.4-833.4 ps before, 743.5-835.6 ps after, the east end's
      leaves 40 ps early; stopped. Second trim (rounds, each estimating the
      wires again; 228 leaves): 816.2-843.3 ps after six rounds, 211
      buffers. A probe of that tree found 49 leaf nets left out as mixed:
      each drives the builder's dummy load (``clkload*``, an inverter
      driving nothing) beside about 8 flops, 794-828 ps. Third (commit
      046a791, 277 leaves): 782.4-833.5 ps before, 816.2-843.3 ps after,
      223 within 5 ps of T (833.5 ps), 238 buffers
      (``build/ssu_top/reports/4_cts.clock_trim.rpt``). 4_cts after repair:
      setup -9.3 ps, hold +44.8 / +24.2 ps (record 042: -7.0 ps).
   d. Top global route: -103.5 ps before repair, -61.6 ps after (record
      042: -111.5 / -61.5 ps), worst ``scan_out[38]`` from an east-end
      chain's last flop (README, section 5, item 2).

   e. Top detailed route: 23,792 markers after the first pass, 0 after the
      seventh pass (detailed route 1 h 38 min, 29.8 GB peak, 5_route 2 h 7
      min; record 042 took 45
      min for the detailed route); setup -40.6 ps on global-route
      parasitics after it. 6_final: setup -37.0 ps, hold +49.5 / +11.1 ps
      (record 042: -48.0 ps). 7_eco: 120 Vt swaps and 5 slew swaps, FF hold
      +12.3 ps, so no hold cell, no rerouted net, and the second pass did
      not run (``retime_swaps 0``); the swaps ended with no cell left on the
      50 worst paths at -2.7 ps, ``uop_valid`` to ``uop_ready_reg`` (the
      680 ps input budget, referenced to ``g_addr_q[4].u_addr_q.e_q[34]_reg``
      at 850.9 ps late; the capture flop at the west end 708.7 ps early);
      59,996 cells, 53.1%, SLVT 12.6% (``reports/route/ssu_top_7_eco.*``).
   f. Clock after routing (probe ``runs/probes/leaf_latency.tcl`` on
      6_final with its SPEF, SS; ``reports/cts/ssu_top_6_final.leaf_latency.txt``):
      the top's flops 795.0-873.9 ps (78.9 ps; 4_cts: 816.2-843.3 ps for
      the leaves' middles); the east end's datapath leaves latest (up to
      873.9 ps), the west-end leaves of gate clone n1 earliest (795-798 ps):
      the trunk's wires east of C are slower routed than the placement
      estimate gave. Slices' flops: clk pins plus the view's middle clock
      tree path 811.9-831.0 ps.

   g. Own checks (``make checks``, 4 threads, beside the top's sign-off):
      flat setup -11.8 ps func SS (``uop_valid`` to ``uop_ready_reg``),
      +2,978.2 ps shift; hold +19.6 / +3.0 ps func, +19.6 / +2.6 ps shift
      (SS / FF); core-clock skew 82.9 ps SS, 81.4 ps FF (earliest
      ``g_addr_q[3].u_addr_q.land_q[47]_reg`` 745.8 ps); SLVT 2.15% / 12.61%;
      utilisation 54.05%, channels 8.004 um, aspect 1.860. Power and IR were
      still running when this record was written.
   h. Top sign-off (``make signoff-run-top``, ``-j 8 --record``), read at
      1 h 25 min: 21 checks pass, DRC and LVS among them; slack fails
      (-4.1 ps, ``uop_valid`` to ``uop_ready_reg``, 1 of 14,015 endpoints);
      electrical fails on ``_42559_/Y`` 23.5 fF against 23.04 fF at every
      corner (an AOI21x1 the ECO swapped R to L for slew). Clocks, levels
      and the verdict had not printed; runs/signoff.csv is written by the
      run at its end, after this record.

5. Decided: the leaf trim stays (skew 109.9 to 82.9 ps flat at SS). Not
   signed off: the routed clock's east-to-west drift and the slew swap's
   capacitance blindness are listed (README, section 5, item 1) with their
   next steps; release 1.0 is not marked.
6. Changed after: documents and records only.

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_top/clock.tcl``, leaf trim rounds: A first version that
      tried masters in place, one leaf after another, without estimating the
      wires again, left the east end's leaves 40 ps early (scratch 4_cts of
      the closure build).

   b. ``flow/ssu_top/clock.tcl``, leaf nets: Counted as buffers, the
      builder's dummy loads left 49 leaf nets of the closure build out of
      the trim, their 8 flops or so each 5-40 ps early (scratch 4_cts, probe
      of the placed tree).
