053 Release run of commit d5db0f0: SRAM corner model, skew over every clock pin, scan_in proof
==============================================================================================

1. Date and commits: begun 2026-12-26 12:01:16 UTC. Commit d5db0f0: the
   flow and sign-off configuration of commit 7f2f1ec (record 052) with
   three checks restored to what the specification asks: the staging SRAM
   timed at SS and FF by views scaled from its TT view with the kit's own
   flip-flop ratios (specification 5.7; commit 6b8c5a6, in place of the
   SDC's 10% derate), core-clock skew judged over every register clock pin
   (specification 10.10; flip-flops, lockup latches and both SRAM clock
   pins), and the ``scan_in`` proof on both levels' final netlists as a
   step of ``make signoff`` (commit 7b1a4f5). RTL of commit 6529632.
   signoff 1.6d.
2. Configuration: a clean clone of d5db0f0 with an empty build folder,
   ``make signoff`` with an empty HOME and the machine's tools (THREADS 8,
   the default); the locked limits beside it. The machine of records 048
   to 052 was replaced: no build folder of earlier runs remained.
3. Command: ``env -i PATH=... HOME=$(mktemp -d) FLOW_HOME=... PYTHON_EXE=...
   PDK_ROOT=... LANG=C.UTF-8 make signoff``.
4. Seen: a-d before the run, on the same commit's files (scratch, build
   folder of the working copy and a scratch clone); e on, in the run:

   a. The SRAM views: factors 1.6591 (SS) and 0.6500 (FF) from 136
      flip-flop clock-to-output arcs, both set by SDFLx2 (SRAM flavour) CLK
      to QN falling; read 361.7 ps at SS, 141.7 ps at FF; setup and hold
      83.0 ps at SS. ``make check-views`` passes the views and fails a copy
      with one value left unscaled.
   b. The slice's floorplan database (2_floorplan, no wires, ideal clock)
      with the SS view: SRAM read paths +329.5 ps setup (the worst ends on
      ``bist_fail_info[0]_reg``, the read 379.8 ps with the 5% OCV), input
      paths +405.6 ps setup and +54.7 ps hold.
   c. The skew procedures' self-test (``make checks-skew-selftest``) and the
      judge's (37 cases) pass; the flat timing script, run on both levels'
      synthesised netlists without parasitics, wrote every figure
      (``complete 1``; 29,876 flip-flops, 64 SRAM clock pins, 25 clock-gate
      pins left out, none unclocked).

   d. Probe of the slice's release bars (scratch clone of d5db0f0): the
      slice's configuration without its clock-gate extra bench (the bench
      that counts at a release) and patience 10 in place of 2, ``signoff
      run ... --only design,bench,mutants -j 4``: mutants 23 of 30
      (76.7%, bar 85%), 2 others proved equivalent (index-buffer bank
      enables), in 152 s; survivors 5, 7, 8, 16, 25 (root-gate enable and
      wake terms, review M1-M5), 29 (M6) and 30 (M12), as at patience 2
      (record 051 d). The equivalence proof does not take longer on them:
      a longer time-out does not replace them.

   e. Phase 1: signoff-inputs 11 s (the three SRAM views built and
      checked); top-synth 98 s; slice-final 3,797 s (to 13:04:44; the
      slice's 5_route 52 min, its detailed route 43, 5, 5, 5 and 0
      markers). Slice 7_eco (flow, own extraction): setup +5.0 ps, hold
      +22.4 / +6.2 ps at SS / FF, 66 Vt swaps, no new cell, no net routed
      again, 25,771 cells, utilisation 58.0%, SLVT 2.1%, sink skew 51.1 ps
      over 2,961 sinks (SS), mean clock latency 384.7 / 197.0 ps at SS /
      FF. The same cell count and the same sign-off slacks as release 1.0
      (record 048 d): the SRAM views moved no stage's choice.
   f. Phase 2: slice-views 145 s; top-final from 13:07:09. The slice's
      whole sign-off (``--record``): SIGNOFF PASS, 27 checks, 1,070 s;
      setup +4.361 ps (func, SS: ``ctl_desc_valid`` to ``q_base[76]_reg``),
      hold +6.199 ps (FF: ``q_base[87]_reg`` to ``q_base[47]_reg/SI``);
      the SRAMs' ``min_period`` checked at their corner views (slack
      989.5 / 1,093.0 / 1,148.0 ps at SS / TT / FF); port-register skew
      15.0 ps (SS), clock slew 35.3 ps (TT); worst slew 298 ps on 320 ps;
      IR 0.603% (VSS); power 13.92 mW (TT, workload); mutants 29 of 30
      with the clock-gate extra bench; coverage lines 99.8%, branches
      99.2%. Its ``lock`` check was not applicable: the clone had no
      locked limits beside it until 13:31, when they were put beside it
      for the later runs; ``signoff lock`` in the clone then gave LOCK
      PASS (0 of 2 locked files missing or changed).
   g. Scratch, the slice's 7_eco and its SPEF with the slice's SDC (the
      SRAM-path section of the flat timing script, one corner a session):
      SRAM reads setup +102.6 ps at SS (read 379.8 ps with the 5% OCV),
      hold +141.0 ps at FF; SRAM inputs setup +204.8 ps at SS, hold
      +67.7 / +18.8 ps at SS / FF. Estimates (specification 5.7).

   h. The slice's release bars (``--release``, a run of their own):
      SIGNOFF FAIL on mutants, 23 of 30 (76.7%, bar 85%), 1,127 s; the
      same survivors as in d: 5, 7, 8, 16, 25, 29 and 30; 27 checks pass.
      ``make signoff`` will therefore end with status 1 (README, open
      item 10).
   i. The top: 3_place and 4_cts by 13:46 (setup +15.7 ps, hold +36.0 /
      +24.2 ps at SS / FF on the derated views, 59,921 cells), the same
      figures as the run of 7f2f1ec (record 052 c).

   j. The top's 5_route: global route without overflow, setup -100.4 ps
      before its repair and -11.1 ps after, hold +56.9 / +11.5 ps at SS /
      FF (as record 052 c); detailed route 14:12 to 16:00 (30 min for the
      first pass, 24,356 markers, then 4,902 and down to 23 and 0), 0
      markers, no antenna net, 60,930 cells. 6_final (own extraction):
      setup -68.6 ps, hold +51.7 / -5.7 ps at SS / FF, utilisation 53.1%,
      SLVT 12.1%, sink skew 333.7 ps over 6,268 sinks (the top's own
      flip-flops and the slices' clock pins; not the hierarchy's skew),
      mean clock latency 801.8 / 460.5 ps at SS / FF.
   k. The top's 7_eco from 16:05: 192 Vt swaps, two useful-skew buffers on
      ``uop_ready_reg`` (setup -1.5 to +38.9 ps, SI hold +30.0 ps), 11
      slew swaps, 35 hold buffers (ten ``u_slice_4`` descriptor inputs from
      -5.7 ps to +26.0 ps or more), no input-port pass buffer, 51 changed
      nets; the partial detailed route running at 16:12. Excerpts of the
      stage summaries: ``reports/route/stages_053.txt``; the slice's
      sign-off: ``reports/signoff/ssu_slice_whole_053.txt``, its release
      bars ``ssu_slice_release_053.txt``; the SRAM paths (g):
      ``reports/timing/sram_paths_053g.txt``.

   l. State at 17:13, when this record was first left: the top's 7_eco
      partial route in its first process, the first pass over the whole
      block done (30 min, 389 markers), the next running at 26 GB. Still
      to run: the rest of 7_eco and its pictures, then phase 3 (the top's
      sign-off with ``--release --record``, the own checks, the four-state
      simulation, the ``scan_in`` proof on the final netlists and the
      hand-off). The run cannot end within this working period; ``make
      signoff`` again in the same clone at d5db0f0 resumes it, keeping
      each finished stage by its content stamp.
   m. The top's 7_eco ended at 17:48 (top-final 16,858 s in all): the
      partial route 57 nets in one process, 389, 112, 111 and 0 markers, no
      whole-block route; second pass 1 swap. Closing report (own
      extraction, the SDC, the SPEF again): setup +20.1 ps, hold +51.6 ps
      at SS and -0.1 ps at FF (TNS -0.1 ps), 60,969 cells, SLVT 12.3%,
      worst slew within the limit (no slew miss left). Phase 3 from
      17:48:07:

      - ``signoff-run-top`` stopped after 2 s: ``SIGNOFF ERROR: CI and
        releases compare figures with the record; write it in a run of
        your own``. signoff 1.6d refuses ``--release`` beside
        ``--record``; the earlier release runs (records 051, 052) had not
        reached this step. So the run's top has no sign-off verdict, and
        ``make signoff`` will end with status 1 for this too. Fixed after
        the run's commit (commit of this record): the step is now
        ``signoff-release-top`` with ``--release`` alone, compared with the
        committed record; ``signoff-run-top`` (``--record``) stays a target
        of its own.
      - The top's whole sign-off (``--record``, ``-j 8``) was started by
        hand in the clone at 18:03 to give the run's top a verdict.
      - fourstate: pass, 12 s.
      - checks-scanfunc: pass, 432 s: ``scan_in`` proved to feed nothing
        with ``scan_en`` = 0 on the slice's 7_eco netlist (4 bits, 26 s) and
        on the top with the slices flat (40 bits, 1,132,772 cells, 324 s);
        the spoiled slice and the slice with ``scan_en`` free fail the
        proof, as they must (``reports/scan/scanfunc_053.txt``).
      - checks, flat timing (both 7_eco databases, own extraction): setup
        +2.1 ps (func, SS); hold +22.4 / +3.8 ps at SS / FF in func mode
        and +22.4 / +0.5 ps in shift mode (the chains' pins +6.2 ps at FF;
        release 1.0 missed shift-mode hold at FF by 4.9 ps, record 048 e);
        no unclocked register; SRAM paths (estimates on the corner model):
        reads +102.6 ps setup at SS and +141.0 ps hold at FF, inputs +204.8
        ps setup at SS and +18.8 ps hold at FF. Core-clock skew over every
        register clock pin (29,876 flip-flops, 8 lockup latches, 64 SRAM
        clock pins): 118.2 ps at SS and 104.1 ps at FF against 100 ps,
        FAIL at both; over flip-flops alone 104.2 / 100.5 ps (release 1.0:
        80.8 / 78.4 ps). At SS the earliest sinks are 670 of the top's
        flip-flops under 775 ps (``u_bist_ctl.info_q[37]_reg`` 761.5 ps,
        ``ctl_desc_base[29]_reg`` 761.6 ps), the latest 1,051 flip-flops
        and the SRAMs of ``u_slice_4`` over 855 ps (``u_stage_ram_1`` rclk
        879.7 ps): slice 4's clock pin comes late against the top's balance
        target of 821.2 ps, and the top's own flip-flops spread 64.6 ps.
        The flat timing script of commit df2dc01, run on the same export
        at SS (scratch), gives the same 104.2 ps over flip-flops and 118.2
        ps with the SRAMs' rclk pins. Excerpt:
        ``reports/timing/flat_timing_053.txt``. Figures: all met (slice
        utilisation at RTL freeze 54.05%, channels 8.004 um, aspect 1.860).
        Mean arrival by level at SS (from the check's
        ``clock_arrivals.tsv``): the top's flip-flops 802.0 ps (761.5 to
        826.2); slices 0 and 1 832.0, 2 818.9, 3 816.4, 4 849.2, 5 841.9, 6
        817.2, 7 827.3 ps, each slice spreading 48.3 ps over its own sinks
        with the SRAMs. So the slices' clock pins spread 32.8 ps among
        themselves (the west pairs 0, 1, 4, 5 later), all eight sit above
        the top's mean, and the top's own flip-flops spread 64.6 ps. Release
        1.0's top was balanced against slice views without the SDC's
        derates (record 049); whether the derated views moved the balance
        is not checked. Power, IR and the flush were running at 18:30.
      - checks, power (gate-level workload, TT, flat): standard cells
        71.881 mW at peak and 3.780 mW idle, 5.26% (limit 15%), met. IR
        and the flush were still running at 19:03.
      - handoff: pass, 3,585 s.
      - The top's whole sign-off by hand (``--record``, from 18:03): by
        19:03 lock, rebuilt, size, design, structure, equiv, bench,
        coverage, gatesim, rtl, mutants (the own bench: control 95.0%),
        placement, lvs, crossings and grid passed; frozen and antenna not
        applicable; timing, DRC, IR, power and the rest still running.

   n. This record was last written at 19:03, with the run unfinished: the
      working period ends before the top's sign-off and the own checks'
      IR and flush can end, and ``make signoff`` at d5db0f0 would end with
      status 1 (the slice's release bars, the top's refused sign-off step,
      the skew miss).
