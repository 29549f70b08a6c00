049 Derated slice views, shift-mode port hold, the ECO's slew margin, the slice GDS at the top
==============================================================================================

1. Date and commits: 2026-12-25 22:52 to this record's commit. Flow of
   commits fb452db (views), 8d9ebcb (7_eco), c21f083 (sign-off
   configuration); probes on the release run of fa9a4d9 (record 048), whose
   databases they read and did not change. signoff 1.6d.
2. Configuration: scratch build folders under ``/var/cache/scratch_view``
   holding copies of the release run's slice 7_eco and top 6_final and
   7_eco databases and SPEFs; the slice's views written there by the new
   ``flow/stages/views.tcl`` (one OpenROAD session a corner, THREADS 1);
   the top's readings by short OpenROAD probes that load a database with
   ``ssu_load_db``, read its SPEF, the SDC with the tree built, and the
   SPEF again (THREADS 2); flat timing with ``checks/flat_timing.tcl``
   (``sta``, THREADS 2) on the release run's export folders.
3. Commands: ``openroad flow/stages/views.tcl`` with VIEW_CORNER SS, TT,
   FF; probe scripts (``report_checks -to`` the slice pins, ``-path_delay
   min`` at FF in both modes and ``max`` at SS); a copy of
   ``flow/stages/eco.tcl`` that stops after ``ssu_eco_repair`` and writes
   its database; ``sta checks/flat_timing.tcl`` at FF in shift mode, as
   committed and with the SPEFs read again after the SDC;
   ``signoff run --only levels`` with the slice's GDS named under its
   ``[[macro]]``.
4. Seen:

   a. Why the slice's views read hold optimistic. On the slice's 7_eco
      alone at FF, ``lane_valid`` to ``u_ctl.lv_q_reg/D``: the clock
      reaches the flop 171.1 ps after the clock pin with the SDC's 5%
      late derate, the data takes 78.8 ps with its early derate, library
      hold 1.1 ps: a constraint of 93.4 ps at the pin. The view (release
      run of fa9a4d9) gave 81.1 ps (fall) and 76.5 ps (rise): the same
      path without derates (162.9 + 1.1 - 82.9 = 81.1 ps).
      ``write_timing_model`` leaves ``set_timing_derate`` out of its setup
      and hold constraints; the top applies its own derates only to its
      own cells and nets, and to the view's clock-to-output arcs as cell
      delays, not to the constraints. The flat reading also sees the
      top's clock slew at the slice's clock pin (up to 36.8 ps at TT by
      sign-off, record 048 f), which the view took as a sharp edge.
   b. Why a D pin of a chained flop is timed in shift mode: the kit's
      SDFHx1 Liberty gives D a hold and a setup arc with no ``when`` beside
      those for ``!SE``, so the timer keeps the D check with SE = 1. These
      checks stay timed (no exception): they are pessimistic only, and
      the repair below meets them.
   c. The views' constraints are now measured again in the view's session
      (``flow/lib/abstract.tcl``): each input at 0 ps against the clock
      port, no uncertainty; hold with a 40 ps clock slew at the clock pin,
      setup with a sharp edge; once with the SDC's derates and once with
      derates of 1. The first try wrote the derated measurement over the
      model and checked the plain one against the model within 0.5 ps; it
      failed, as a check must on a real difference: 776 constraints, the
      largest difference 7.85 ps (``ctl_desc_stride[32]`` hold, fall). The
      differences sit behind the slice's root clock gate (``u_root_icg``):
      there the model reads hold up to 7.9 ps larger and setup up to 6.9
      ps smaller than the timer's path; on ungated flops they agree. Each
      constraint is now the larger of the derated measurement and the
      model moved by the derates' difference; a plain-against-model
      difference over 15 ps stops the stage. Figures: SS, TT, FF largest
      plain-against-model difference -7.81, -8.07, -7.85 ps; largest
      increase 42.3, 32.2, 24.7 ps; ``lane_valid`` at FF hold 99.4 / 104.2
      ps (rise / fall; was 76.5 / 81.1), setup 81.5 / 80.0 ps (was 57.5 /
      55.8). Each corner takes 1 min 51 s at one thread; the three run
      side by side.
   d. The top's release 7_eco on these views: setup at SS +11.0 ps (the
      worst path is inside the top), the worst slice pin +34.9 ps
      (``u_slice_4/lane_valid``); hold at SS +39.9 ps; hold at FF +6.9
      ps in func mode (``u_slice_0/scan_in[2]``, sign-off on the old views
      read +17.3 ps) and -19.8 ps in shift mode (``u_slice_0/scan_in[2]``;
      then ``scan_in[0]`` -8.6 ps and ``lane_data`` bits of slice 6 to -8.1
      ps); flat timing of the same databases read -3.3 and -4.9 ps there
      (record 048 e). The views now err on the safe side by up to about
      15 ps.
   e. Why shift mode reads port paths worse than func mode. The port
      budgets count from the register nearest the mean clock arrival
      (``at_mean_arrival``). ``scan_in[2]`` into slice 0, top 6_final, FF:
      func, reference ``g_addr_q[2].u_addr_q.e_q[38]_reg`` at 417.7 ps,
      slice 0's clock pin at 310.3 ps, hold +30.8 ps; shift, reference
      ``u_bist_ctl.armed_q[0]_reg`` at 414.1 ps, slice 0's clock pin at
      334.7 ps (``scan_clk`` passes its port buffer ``input598`` before the
      root mux), hold +2.7 ps. The reference stays near the mean, the
      slice's clock arrives 24.4 ps later against it: every port path into
      a slice reads 24 to 28 ps worse in shift mode. The flow repairs in
      func mode only.
   f. Why the release's 7_eco lost that hold: from 6_final to 7_eco the
      same path went from +30.8 to +6.9 ps in func mode. The whole-block
      route of 7_eco (record 048 d) drew the net from ``input622`` to
      ``u_slice_0/scan_in[2]`` again, 22.4 ps faster (31.9 to 9.5 ps),
      ``clk_trunk_0`` 9 ps slower, and the reference register moved
      (``lw_mask[36]_reg``, 426.2 ps). Hold repaired before a whole-block
      route does not hold after it.
   g. The ECO's input-port pass (commit 8d9ebcb, ``ssu_eco_port_hold``:
      the ports' min input delay 30 ps lower during a second hold fix,
      target 8 ps) on the release's top 6_final with these views: 7 min at
      4 threads, 4.2 GB; 151 Vt swaps as in the release (setup -54.0 to
      +20.0 ps), the first hold fix found no miss (FF +3.0 ps), the port
      pass buffered five slice pins (``u_slice_0/scan_in[0]``, ``[1]``,
      ``u_slice_4/scan_in[0]``, ``[1]``, ``[2]``; -12.8 to -0.1 ps before,
      10.6 to 17.9 ps after) with 16 BUFx2 R, none left. On that database
      (6_final's SPEF, the new buffers unextracted) shift-mode hold at FF
      read +1.2 ps (``u_slice_4/lane_data[37]``) and func-mode +3.0 ps.
   h. The top's worst slew pin (``_48370_/B2``, net ``_02504_`` from
      ``g_addr_q[7].u_addr_q.e_q[28]_reg/QN``, an SDFHx1, 58 um): 267.9 ps
      on 6_final's wires (14.67 fF of wire), 319.5 ps on 7_eco's (18.00 fF
      after the whole-block route). The second pass repaired the 19 pins
      the new wires took over 320 ps, each only to the limit. The slew
      swaps now work to 16 ps under it (``ssu_eco_slew_margin_ps``).
   i. Flat timing, shift mode at FF, on the release's exports: as
      committed -4.9 ps (TNS -48.3 ps); with both SPEFs read again after
      the SDC, the same. The flat check's order does not move the reading.
   j. ``signoff run --only levels`` on the release run's clone with the
      slice's ``7_eco.gds`` under its ``[[macro]]``: PASS, 1 of 1 items (49
      s; before: not applicable, "no macro is a hardened block with a
      gds").
   k. The clock-gate checks bound into the design's own bench (commit
      7165c2a, both levels) fail sign-off's design check: "bench/inside: 3
      places where the bench reaches inside the design"
      (``tb/ssu_gate_checks.sv`` lines 65, 66, 204). Reverted (89f2356).
      By its own bench the slice catches 22 of 30 mutants (control 20 of
      20), the top 26 of 30 (control 19 of 20); ``--release`` with
      ``--only`` is refused ("a release runs every check").

   l. The port pass at 35 ps (commit 8f43485; the same copy of the stage,
      the same 6_final): 64 BUFx2 R on 46 slice pins (6 ``scan_in`` of
      slices 0 and 4, 39 ``lane_data`` of slices 0, 2, 4 and 7,
      ``u_slice_7/lane_valid``), from -17.8 ps at worst (``u_slice_4/scan_in[1]``) to 8.2 ps or more by
      the margin's reading, none left; ``u_slice_7/lane_valid`` setup
      31.7 ps after; setup +20.0 ps at SS, 5 slew swaps. Shift mode at FF on that database: +2.96 ps
      (``u_slice_4/ctl_desc_base[35]``, a path from a top register, the same
      in func mode); the worst port path +5.7 ps (``u_slice_4/lane_data[60]``).
   m. The top's hand-off view written by ``flow/stages/handoff.tcl`` with the
      same measurement on the release run's top 7_eco at FF: 2,764
      constraints, largest plain-against-model difference -0.86 ps, largest
      increase 43.1 ps; 10 min 45 s at 2 threads, 2.6 GB.
   n. The slice's 7_eco stage of commit c2b74cf on the release run's slice
      6_final (THREADS 4): no net changed, so no route; the closing report in
      sign-off's order (extraction, SDC, SPEF again) read setup +5.0 ps and
      hold +22.4 / +6.2 ps (SS / FF), the release run's own slice figures.

5. Decided: the derated views (c), the ECO's input-port pass (g), the
   SPEF read again after the SDC in 7_eco (``signoff help timing``: a load
   set after the SPEF is timed wrongly until it is read again), the slew
   margin (h) and the slice's GDS at the top (j) go into release 1.1's
   flow; the slice's mutants release bar is listed as pending with its
   cause (k).
