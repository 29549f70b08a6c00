048 The ECO routes the whole block again; the release run of 3929f3e goes on at fa9a4d9
=========================================================================================

1. Date and commits: 2026-12-25 12:22 to this record's commit. The
   release run of commit 3929f3e (record 047 d), resumed; flow of commit
   fa9a4d9 (stage 7_eco: where any net changed, every signal and clock
   wire is destroyed and the block is globally and detail-routed again,
   ``ssu_eco_unroute_all`` in ``flow/stages/eco_lib.tcl``). RTL of commit
   6529632. signoff 1.6d.
2. Configuration: (a) the release run's clean clone at 3929f3e, ``make
   signoff`` resumed (THREADS 8, empty HOME, the locked limits beside it);
   (b) the same clone fast-forwarded to fa9a4d9, ``make signoff`` again;
   (c) scratch: fa9a4d9's stage 7_eco by hand on a copy of (a)'s slice
   6_final, with one BUFx2 R forced onto a scan input (a line in the
   scratch copy only) so that the slice's ECO has a new cell, THREADS 4;
   (d) CI dry run: ``.ci/run`` in a clean clone of fa9a4d9, empty HOME,
   THREADS 4, beside (b).
3. Commands: ``make signoff`` (a, b); ``openroad flow/stages/eco.tcl``
   with BLOCK=ssu_slice and a scratch build folder (c); ``sh .ci/run`` (d).
4. Seen:

   a. The stopped 7_eco of (a) (its logs, kept in the build folder): the router
      read the database with every wire but the 22 unrouted nets'; its
      first pass went over the whole block (30 min 34 s at 8 threads,
      30.1 GB peak, as 5_route's first pass from nothing: 28 min) and
      left 257 markers (113 metal spacing, 74 of them on M2; 59 shorts,
      M2 to M6; 42 end-of-line keep-out; 26 rechecks; 10 cut spacing; 7
      end-of-line); the second pass
      stopped at once on DRT-1231 (``u_uop_buf.a_q[32]_reg/D`` had no
      access point; the pin-access step at the start had found every pin
      an access point). The stage unrouted that net and ran the router
      again in the same OpenROAD process: its log begins at 257 markers, ends the
      first pass at 515, and reads 365, 365 after the next two; it had
      not finished when the run was stopped at 12:11. Resumed at 12:22 with the
      same flow, 7_eco would have begun the same route again (the stages
      repeat at a fixed thread count, record 046 c), so the run was
      stopped at 12:26, before the route, with the slice's sign-off that
      ran beside it.
   b. Commit fa9a4d9: with only the changed nets and the nets of cells
      beside a new cell unrouted, the router still passes over the whole
      block at each pass, so a partial unroute saves no time; it starts
      from wires that the new cells and the new global route do not fit,
      and twice it did not finish (record 047 a: 666 markers after 64
      passes; (a) above). Routing the whole block again from a new global
      route is what 5_route does, and it ended at 0 markers in seven
      passes on this placement. signoff help closing (ECOs) reports the
      same choice as routing clean, with slack within 7 ps. The stage's
      second pass (``eco_retime.tcl``) swaps Vt again on the new
      extraction, since the wires are new.
   c. Scratch (2 c) on the slice, the one forced BUFx2 R the only new
      cell: the slice's own 66 Vt swaps as in every build (setup -7.2 to
      +5.0 ps by the stage's reading), 2 nets changed, 26,213 nets
      unrouted, no global-route overflow; the detailed route from nothing
      ended at 0 markers in one run (10,122 after the first pass, 1,837
      after the second, 2, 2, 0), 1 h 13 min at 4 threads beside the top's
      route, 10.1 GB peak. On the new wires the first pass's closing
      report read setup +0.5 ps and hold +24.0 ps at SS, +6.5 ps at FF
      (the old wires: +5.0, 22.4, 6.2 ps). The second pass (by hand, the
      same scratch folder) read +1.0 ps and 8 pins over the slew limit,
      swapped 11 cells for setup (to +1.3 ps, where no cell was left to
      swap on the 50 worst paths) and 3 drivers for slew (0 left), and
      its closing report on a new extraction read setup +5.3 ps, hold
      +24.1 ps at SS and +6.5 ps at FF. So the whole-block route finishes
      where a new cell stands, and the second pass takes back what new
      wires cost; the closing readings of the two passes differ by up to
      4 ps (README section 5 item 3).
   d. Release run at fa9a4d9 (2 b), from 12:28:14: signoff-inputs and
      top-synth kept by their stamps; slice-final 175 s (its 7_eco ran
      again, since its inputs changed, and wrote a database of the same
      md5: slice-views kept by its stamp, 6 s); signoff-run-slice 1,104 s,
      SIGNOFF PASS, 28 checks (setup +4.36 ps, hold +6.20 ps at FF,
      13.915 mW; the figures of record 047 d); top-final 9,078 s, all of
      it the top's 7_eco, its second pass, GDS and pictures. The top's
      7_eco: before repair setup -54.0 ps, hold +53.7 ps at SS and +8.7 ps
      at FF (no hold miss, no hold cell); 151 Vt swaps; one BUFx2 R on
      ``uop_ready_reg``'s clock and one on its scan input; 1 slew swap;
      2 new cells, 4 nets changed, 65,198 nets unrouted, no global-route
      overflow; detailed route in one run: 23,622 markers after the first
      pass (5_route: 23,783), then 4,872, 4,001, 239, 18, 0; 1 h 49 min,
      31.3 GB peak. Second pass on the new extraction: setup -33.5 ps and
      19 pins over the slew limit; 123 swaps (none undone) to +11.0 ps,
      where no cell was left to swap on the 50 worst paths, under the
      top's 20 ps margin; no slew miss left; worst capacitance pin
      ``_42430_/Y`` 21.26 fF on 23.04 fF. Closing report (a new
      extraction): setup +11.0 ps, hold +51.1 ps at SS and +17.3 ps at FF;
      59,916 cells, SLVT 13.0%; chains 801, 808, 808, 809, 808, 808, 809,
      609 flops, no lockup latch. On the old wires the first pass's repair
      had read +29.0 ps (record 047 d); on the new wires the worst slack
      before the second pass's swaps was -33.5 ps (not necessarily the
      same path). Phase 3 (the
      top's sign-off with ``-j 8``, the own checks, the four-state
      simulation and the hand-off) began at 15:02:34; four-state passed in
      26 s.
   e. Phase 3 of (b). The own checks (``make checks``, both 7_eco
      databases, 14 min flat timing, 53 min in all) ended with status 1:
      flat setup +7.7 ps func and +2,932.6 ps shift at SS; flat hold func
      +22.4 / +6.2 ps, shift +22.4 / -4.9 ps (SS / FF; shift FF TNS -48.3
      ps). The five worst shift-mode endpoints at FF are slice 6's input
      flops from top input ports: ``lane_valid[6]`` to
      ``u_slice_6/u_ctl.lv_q_reg/D`` -4.9 ps, and ``lane_data[423]``,
      ``[416]``, ``[394]``, ``[434]`` to ``stg_wdata`` flops, -4.5 to -3.5
      ps; on the chains' pins -3.3 ps (``scan_in[2]`` into slice 0). In
      the worst, the input's external delay starts at the port budgets'
      reference register's clock (``st_data[9]_reg``, 426.5 ps), the data
      takes 121.3 ps (the port, the top's input buffer, then in the slice
      two hold buffers, its input buffer and an AND2) and the slice flop's clock arrives
      at 543.5 ps, 117 ps later; 8 ps of uncertainty and 1.1 ps of hold
      time give -4.9 ps. Core-clock skew 80.8 ps at SS and 78.4 ps at FF;
      IR 2.608% / 1.987% at 1.25 x peak (VDD / VSS), 2.087% / 1.590% at
      peak, the top's own cells 1.379% / 0.968%; standard-cell power
      71.676 mW at peak and 3.779 mW idle (5.27%); SLVT 2.07% / 12.98%;
      slice utilisation 54.05% at 2_floorplan; channels 8.004 um; aspect
      1.860; every chain flushes (40 chains, 909 cycles of ``scan_clk``,
      6,524 bits, 0 errors) and the flush of a copy with one SI pin tied
      off fails (47 errors), as it must. Four-state simulation passed
      (26 s); hand-off passed (1,054 s, 18 files). The top's whole
      sign-off (``-j 8``): every check that had reported by 16:55 passed,
      among them slack (30 items: setup +11.0 ps at SS func,
      ``st_col_v[0]_reg`` to ``col_data[231]_reg``; hold +51.1 ps at SS and
      +17.3 ps at FF, ``u_merge_plan.rec_e_q[225]_reg`` to
      ``rec_e_q[328]_reg``; shift setup +5,279.1 ps), electrical (13 items;
      worst slew 319.5 ps on 320 ps at ``_48370_/B2``, worst capacitance
      ``_42430_/Y`` 21.16 fF on 23.04 fF), DRC (270 of 1,350 windows),
      LVS, grid, placement, crossings, macros, power, exceptions, clocks,
      constrained, sdc, mutants (the own bench alone: 86.7% of all, 95.0%
      of control), gatesim, coverage (lines 99.8%, branches 99.1%).
   f. The top's whole sign-off ended at 17:13 (2 h 11 min): SIGNOFF PASS,
      29 checks pass (not applicable: frozen, antenna, levels, faults,
      record); routing 0 opens, 0 shorts, 0 rule violations, 0 nets above
      M7; clocks: port-register skew 30.2 / 36.2 / 42.2 ps at SS / TT / FF
      (775 port registers, limit 62.5 ps), clock-pin slew 36.8 ps at TT;
      IR of its own cells 1.086% (VDD) and 0.644% (VSS) at peak; power
      25.13 mW at TT on the workload; 29,462 timed endpoints; wire
      1,345,851 um. ``make signoff`` ended with status 1, since the own
      checks failed one limit (e); its step table:
      ``reports/signoff/make_signoff_summary_048.txt``. Figures recorded
      by sign-off: ``runs/signoff.csv``.

5. Decided: commit fa9a4d9's whole-block ECO route stands. The release run
   of fa9a4d9 signs off both levels (SIGNOFF PASS, slice 28 checks, top
   29). Release 1.0 is marked with commit fa9a4d9 and this run, not
   signed off in full: ``make signoff`` exits 1 on the own flat check's
   shift-mode hold at FF (-4.9 ps), listed with its reason (README
   section 5, item 19). The run began at 3929f3e and went on at fa9a4d9
   in the same clean clone; the commits between change only stage
   7_eco's files, whose content stamps kept every earlier stage.
6. Changed after: documents, records, report excerpts and pictures only
   (this record's commits).
