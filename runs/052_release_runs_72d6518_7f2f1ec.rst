052 Release runs of commits 72d6518 (stopped) and 7f2f1ec (release 1.1)
=======================================================================

1. Date and commits: 2026-12-26 from 02:20 UTC. (a) Commit 72d6518: the
   flow and sign-off configuration of c2b74cf (record 051) and the ECO hold
   fix's buffers at their endpoint pins. (b) Commit 7f2f1ec: 72d6518 and
   each slice view session's extraction under a name of its own. RTL of
   commit 6529632. signoff 1.6d.
2. Configuration: for each, a clean clone with an empty build folder,
   ``make signoff`` with an empty HOME and the machine's tools (THREADS 8,
   the default); the locked limits beside it.
3. Command: ``env -i PATH=... HOME=$(mktemp -d) FLOW_HOME=... PYTHON_EXE=...
   PDK_ROOT=... LANG=C.UTF-8 make signoff``.
4. Seen:

   a. Run of 72d6518, begun 02:20:05: top-synth 75 s; slice-final to 03:05;
      slice-views failed after 159 s: the three corners' sessions, side by
      side since c2b74cf, each wrote its extraction to the one file
      ``build/ssu_slice/views.spef`` and read it back, and two of them read
      a file that another was writing (``[ERROR STA-1670]
      build/ssu_slice/views.spef line 1, syntax error``). In the run of
      c2b74cf the three had not met (record 051 b). With a failed step
      ``make signoff`` cannot pass, so the run was stopped at 03:10, at the
      top's floorplan. Commit 7f2f1ec names each session's SPEF
      ``views_CORNER.spef``; the three corners by hand on the slice of
      record 048 then gave the views of record 051 b exactly (776
      constraints a corner; largest increases 42.28 / 32.18 / 24.65 ps).
   b. Scratch, beside the runs: 72d6518's whole 7_eco by hand on release
      1.0's top 6_final with the derated slice views (THREADS 6, from
      02:21): 151 Vt swaps, no hold miss, the input-port pass 64 BUFx2 R, now
      at their pins, 5 slew swaps; 66 new cells, 114 changed nets, 3 edge
      nets, no overflow; 117 nets routed again, 323, 115, 115, 2, 0 markers,
      57 min at 6 threads, 26.3 GB peak in the router's process (no
      whole-block route); the stage 1 h 17 min. Second pass: setup +9.4 ps,
      1 swap, +20.0 ps, no slew miss (8 min). Closing report: setup +20.0
      ps, hold +53.8 / +3.0 ps (SS / FF). Probes on its 7_eco and
      7_eco.spef, as sign-off reads them (SPEF, SDC, SPEF), through the
      derated views: shift mode at FF +3.0 ps (``u_slice_4/ctl_desc_base[35]``,
      from a top register; the same in func mode), the worst port path
      +5.9 ps (``u_slice_4/lane_data[60]``); shift mode at SS +53.6 ps;
      worst slew 302.6 ps (``_53171_/B``, 17.4 ps under 320 ps); worst
      capacitance ``_41120_/Y`` 19.68 fF on 23.04 fF. The same stage with
      the buffers at the slices' corners had ended at -63.9 ps (record
      051 e). The own flat timing check (``checks/run_export.sh``,
      ``checks/run_timing.sh``, THREADS 4) on this 7_eco and release 1.0's
      slice: every limit met; setup +9.0 ps (func, SS); hold +22.4 / +6.2 ps
      at SS / FF in both modes (shift mode at FF was -4.9 ps on release
      1.0, record 048 e; the chains' pins +6.2 ps, was -3.3 ps; the FF
      figure is the slice's own, +6.20 ps at its sign-off); core-clock skew
      84.3 ps (SS). Excerpt: ``reports/timing/flat_timing_052b.txt``.
   c. Run of 7f2f1ec, begun 03:11:32: top-synth 88 s; slice-final to 04:00
      (49 min); slice-views 142 s, the three corners side by side, each
      with its own SPEF; top-final from 04:02:39. The slice's whole
      sign-off (``--record``): SIGNOFF PASS, 28 checks, 896 s. Its release
      bars (``--release``): SIGNOFF FAIL, mutants 23 of 30 (76.7%), 833 s,
      as in record 051 d. The top: 3_place setup -8.9 ps (release 1.0:
      -8.9 ps), 4_cts setup +15.7 ps and hold +36.0 / +24.2 ps at SS / FF
      on the derated views (release 1.0: +16.4 ps setup) by 04:35; global
      route without overflow, setup -100.4 ps before its repair and -11.1
      ps after (release 1.0: -109.7 and -29.7 ps, record 047 d), hold
      +56.9 / +11.5 ps at SS / FF; detailed route running at 05:05. The
      run is to be resumed in its clone at the same commit (``make
      signoff``), where the content stamps keep every finished stage; the
      top's 7_eco, its sign-off, the own checks and the hand-off remain.
      From empty, the build's stages take more than six hours on this
      machine (record 051 a), so the run cannot end within the working
      period it began in; make resumes it in the same clone at the same
      commit, keeping each finished stage by its content stamp.
   d. The run of 7f2f1ec was not resumed: the machine was replaced before
      the next working period, and its clone and build folder with it. Its
      figures above stand as they were read; no database or report of it
      remains. The next release run is record 053, at a commit that also
      restores three checks.
