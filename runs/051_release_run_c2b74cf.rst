051 Release run of commit c2b74cf, stopped at the top's clock stage
===================================================================

1. Date and commits: begun 2026-12-26 00:34:01 UTC; flow and sign-off
   configuration of commit c2b74cf (derated slice views, record 049; the
   ECO's partial route, record 050; the ECO's input-port hold pass and slew
   margin; closing reports in sign-off's order; the slice's GDS at the top;
   ``make signoff`` with the release bars). RTL of commit 6529632.
   signoff 1.6d.
2. Configuration: a clean clone of c2b74cf with an empty build folder,
   ``make signoff`` with an empty HOME and the machine's tools (THREADS 8,
   the default); the locked limits beside it.
3. Command: ``env -i PATH=... HOME=$(mktemp -d) FLOW_HOME=... PYTHON_EXE=...
   PDK_ROOT=... LANG=C.UTF-8 make signoff``.
4. Seen:

   a. From empty, the build's stages take more than six hours on this
      machine (record 047 d: slice-final 56 min; the top reached its 7_eco
      about four hours after the start), so this run cannot end within the
      working period it began in. A run that make resumes in the same clone
      at the same commit keeps every finished stage by its content stamp;
      a stage cut short is run again.
   b. Phase 1 and the slice (times from the run's step log): top-synth 94 s;
      slice-final 45 min (00:34 to 01:19); the slice's 7_eco as in record 048
      d (66 Vt swaps, no new cell; setup +5.0 ps, hold +22.4 / +6.2 ps at SS
      / FF, now read in sign-off's order; 25,771 cells, SLVT 2.1%);
      slice-views 129 s, the three corners side by side: 776 constraints a
      corner, largest increase with the derates 42.28 / 32.18 / 24.65 ps
      (SS / TT / FF), largest plain-against-model difference -7.81 / -8.07 /
      -7.85 ps (``ctl_desc_stride[32]`` hold, behind the root gate), as the
      probes of record 049 c.
   c. The slice's whole sign-off (``--record``, -j 6): SIGNOFF PASS, 28
      checks (not applicable: frozen, antenna, rebuilt, levels, faults,
      record), 745 s; setup +4.36 ps, hold +6.20 ps, 13.915 mW: the figures
      of release 1.0's slice (record 048 d).
   d. The slice's release bars (``--release``, -j 6, 751 s): SIGNOFF FAIL,
      28 checks pass, mutants fail: 23 of 30 caught by the design's own
      bench (76.7%, bar 85%), 2 more proved equivalent and replaced;
      survivors 5, 7, 8, 16, 25 (the root gate's enable and wake terms,
      ``u_ctl.busy``, ``ctl_busy``), 29 (review M6) and 30
      (``u_mbist.bist_clr`` stuck at 0 in ``u_ctl.q_stg_done``).
   e. Beside it, c2b74cf's whole 7_eco by hand on release 1.0's top 6_final
      with the derated views (scratch, THREADS 6, from 00:47): 151 Vt
      swaps, no hold miss, the input-port pass 64 BUFx2 R, 5 slew swaps; 66
      new cells, 114 changed nets, 3 edge nets, no overflow, 117 nets routed
      again: 235, 107, 107, 2, 0 markers (no whole-block route). The second
      pass then read setup -148.7 ps and 10 pins over the slew margin: the
      port pass's buffers stood at the slices' origins, up to about 100 um
      from the pins they serve (``u_slice_4`` at x 6.0 um, its
      ``scan_in[1]`` at x 103.8 um), since the hold fix placed each buffer at
      its endpoint's instance location, which for a slice is its corner;
      after routing they drove stages of 98-133 ps at SS. Its swaps took
      the port buffers and ``input595`` to faster flavours (30 swaps).
   f. Decided: the run was stopped at 02:08, in the top's clock stage
      (4_cts), since its 7_eco would place the port buffers the same way.
      The hold fix now places each buffer at its endpoint pin
      (``ssu_eco_pin_loc``); a new release run begins from an empty build
      folder at the commit that carries it (record 052).
