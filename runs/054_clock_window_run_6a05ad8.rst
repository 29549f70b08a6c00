054 Clock window at the top's 7_eco; make signoff at commit 6a05ad8
=====================================================================

1. Date and commits: 2026-12-26 19:20 to 2026-12-27 00:16 UTC. Probes (a) on the
   databases of the run of d5db0f0 (record 053), flow of commit 3f7b6d0.
   Run (b on) at commit 6a05ad8: the flow of 3f7b6d0 with the top's clock
   window step at 7_eco (flow/ssu_top/eco_clock.tcl, specification 10.9 g;
   flow/stages/eco.tcl runs a block's clock ECO file first, the Makefile
   stamps it into the 7_eco stage). RTL of commit 6529632. signoff 1.6d.
2. Configuration: probes in a scratch build folder holding copies of the
   top's 6_final and 7_eco files of record 053, 4 threads, SS and FF
   loaded. Run: ``make signoff`` in the clone of record 053 (its build
   folder kept), THREADS 8, empty HOME, the locked limits beside it. The
   stages' content stamps decide what runs again: between d5db0f0 and
   6a05ad8 only the 7_eco stage's inputs changed.
3. Command: ``git pull`` in the clone, then ``env -i PATH=... HOME=$(mktemp
   -d) FLOW_HOME=... PYTHON_EXE=... PDK_ROOT=... LANG=C.UTF-8 make signoff``.
4. Seen:

   a. Probes on record 053's top. The flat check's skew miss (118.2 ps SS,
      104.1 ps FF) is set by the top's early leaves against the slices' late
      sinks. Late arrivals (SS, top view, 7_eco): the slices' ``clk`` pins
      551.5-580.6 ps (columns 0 and 1, behind ``clk_slice_half_0``, about
      15 ps later than columns 2 and 3), the top's leaves 811-886 ps. 4_cts
      sets the slices by their pins plus the view's nominal clock tree path
      (254.3-319.5 ps at SS) against the top's derated late arrivals; the
      flat check reads each pin midway between early and late. Measured so
      (mid arrival per corner from the timer's paths of that corner), the
      top's own pins give 761.3-825.9 ps at SS and 404.5-478.6 ps at FF, as
      the flat check's 761.5-826.2 and 404.5-478.8 ps; the slices' sinks lie
      after pin plus view by 27.2 ps (earliest) and 15.7 ps (latest) at SS,
      13.1 and 7.5 ps at FF: the step's offsets. The slice tree's chain
      (``clk_dly_t_333``, BUFx4, 39.5 ps SS / 21.9 ps FF of mid arrival)
      taken out on 6_final: window 93.5 / 74.7 ps by the view uncorrected,
      but ``lane_valid`` into the slices at -28.8 ps setup (SS; slices
      capture earlier). Padding the top's early leaves on 6_final instead:
      118.4 / 104.1 ps before, 87.9 / 84.0 ps after (estimate), 88 leaves,
      148 buffers in two rounds; FF hold -5.7 -> +13.2 ps (``ctl_desc_*``
      into slice 4), setup WNS unchanged (-68.6 ps, repaired later by Vt
      swaps), ``lane_valid`` into the slices unchanged (+7.0 ps at
      6_final). Pad delays (mid arrival, SS / FF): BUFx6f 21.2 / 10.8 ps,
      BUFx4f 23.0 / 11.6 ps, BUFx3 23.4 / 11.8 ps: the step's table.
      Repeat check: the slice's 7_eco, run again in a scratch clone with a
      changed stage file, gave the same database byte for byte (md5
      2817c615...), so a changed 7_eco stage file reruns the slice's
      7_eco without moving its views.

   b. Phase 1 from 19:50:29: signoff-inputs 1 s, top-synth 2 s (nothing
      to redo); slice-final 215 s: its 7_eco alone ran again (the stage
      file changed) and wrote the same database (setup +5.0 ps, hold +22.4
      / +6.2 ps, 66 Vt swaps, no new cell); slice-views 5 s (stamp
      unchanged). The slice's whole sign-off (``--record``): SIGNOFF PASS,
      28 checks (lock passes: the limits lie beside the clone), 930 s;
      setup +4.361 ps, hold +6.199 ps, power 13.915 mW, the same figures
      as record 053 f. Release bars: SIGNOFF FAIL, mutants 23 of 30, as in
      record 053 h; record 24 of 24.
   c. top-final 5,935 s (19:54:10 to 21:33:05): 1_synth to 6_final kept;
      7_eco ran. Clock window (``reports/route/stages_054.txt``): 118.4 ps
      (SS) and 104.1 ps (FF) before; round 1 padded 88 leaves, round 2 45
      of them again (their FF gap); after, 87.9 / 87.9 ps (estimate), 133
      buffers, none left. Then 325 Vt swaps (setup to the 20 ps margin),
      11 slew swaps, no hold cell, no port-pass cell, no useful-skew cell
      (record 053 needed 2 on ``uop_ready_reg`` and 35 hold cells); 133 new
      cells, 221 nets changed, 227 routed again in one process, 152, 122,
      117, 0 markers; second pass 9 swaps. Closing report (own
      extraction): setup +20.0 ps, hold +36.7 / +9.2 ps (SS / FF), 61,063
      cells, SLVT 12.3%, utilisation 53.1%, mean clock latency 807.0 /
      463.3 ps (SS / FF). The FF hold of record 053's 7_eco (-0.1 ps) is
      gone: the padded ``ctl_desc_*`` leaves launch later into slice 4.
   d. Phase 3 from 21:33:05 (signoff-release-top, checks, then fourstate,
      checks-scanfunc and handoff in series); the top's whole sign-off
      (``--record``) started by hand at 21:33 in a second clone of
      6a05ad8 whose ``build`` links to this run's, so that its record
      does not change the file the release bars compare with while they
      run. fourstate 20 s; ``scan_in`` proof passed on both final
      netlists, the spoiled inputs failed it (726 s). Own flat timing
      (``reports/timing/flat_timing_054.txt``): setup +9.8 ps (func, SS),
      hold +6.2 ps at FF in both modes, +22.4 ps at SS; **core-clock skew
      over every register clock pin 87.4 ps at SS and 87.1 ps at FF, met**
      (earliest ``g_addr_q[5].u_addr_q.land_q[10]_reg`` 791.9 ps, latest
      slice 4's SRAM ``rclk`` 879.2 ps at SS; flip-flops alone 73.4 /
      83.5 ps; the top's own flops 34.3 / 57.7 ps). The step's estimate
      (87.9 ps) lay within 0.5 ps at SS and 0.8 ps at FF. SRAM paths
      unchanged (reads +102.6 ps setup SS, +141.0 ps hold FF; inputs
      +204.8 ps setup SS, +18.8 ps hold FF; estimates).
   e. The top's whole sign-off (``--record``, second clone) passed 15
      checks (lvs at 2,683 s), then the kernel killed its process for
      memory (about 22:20; 10.4 GB resident) with the release bars,
      ``make checks`` and the hand-off beside it on 47 GB: no record was
      written, and ``runs/signoff.csv`` keeps release 1.0's top row.
      Two top sign-offs side by side with phase 3 do not fit this machine.
   f. Own checks: status 0 in 6,632 s (``reports/figures/checks_054.txt``,
      ``reports/power/checks_power_054.txt``, ``reports/ir/checks_ir_054.txt``,
      ``reports/scan/flush_054.txt``): SLVT 2.07% / 12.34%, slice
      utilisation at freeze 54.05%, widest channel 8.004 um, outline
      1.860; idle power 5.53% of peak (standard cells, TT; peak 72.243 mW,
      idle 3.998 mW, SRAMs 64 mW apart); static IR at 1.25 x peak 2.610%
      (VDD) and 1.989% (VSS), top at pins plus slice; every one of the 40
      chains flushes (longest 809 flops), the check fails on a broken
      chain. Hand-off: PASS, 18 files, in 4,809 s.
   g. The top's release bars (``signoff-release-top``, 21:33:05 to
      00:15:41, 2 h 42 min beside the rest of phase 3;
      ``reports/signoff/ssu_top_release_054.txt``): SIGNOFF FAIL, 29
      checks passed; failed ``levels`` (the slice's release report says
      FAIL: its mutants, README item 10) and ``record`` (power_mw 137.01
      against the recorded 25.126, within 0.503: sign-off counts each
      slice with the 13.92 mW of its own run, 111.32 mW of macro power;
      the top's own 25.69 mW). Figures: setup +18.678 ps (func SS), hold
      +9.215 ps (FF) and +36.651 ps (SS), shift-mode setup +5,264 ps, hold
      +9.2 ps (FF); port-register skew 19.2 / 32.6 / 42.1 ps (SS / TT /
      FF, limit 62.5 ps), clock slew 51.6 ps (TT, limit 60 ps); worst slew
      303.9 ps (SS, limit 320 ps), worst capacitance 20.12 of 23.04 fF;
      IR 1.51% (10.6 mV); 0 DRC violations in the deck's 270 windows,
      LVS, routing (0 opens, shorts, rule violations) and grid pass; 61,063
      placed cells at the top; 199,761 logic cells over both levels (33,129 +
      8 x 20,829). The 7_eco
      closing report (+20.0 ps) and sign-off (+18.7 ps) agree within 1.3
      ps on setup and exactly on FF hold (+9.2 ps).
   h. ``make signoff`` closing table (``reports/signoff/make_signoff_summary_054.txt``):
      every step passed but the two release-bar runs; 4 h 25 min wall
      clock; status 1.
   i. After the run, in the same clone, ``signoff run signoff/ssu_top.toml
      --only power --record -j 8`` (00:16 to 00:29, 767 s;
      ``reports/signoff/ssu_top_power_record_054.txt``): power PASS, 137.01
      mW (each slice with the 13.92 mW of its own run), written to
      ``runs/signoff.csv`` in place of release 1.0's 25.1256 mW; record
      not compared. The row's other top figures stay those of release 1.0
      (record 048). The release bars were not run again against it.
5. Decided: the clock window stays in the flow (the three checks of
   specification 10.10, 5.7 and timing constraints 4.1 are judged and met
   in one result); the design stays not signed off (the slice's mutants,
   README item 10, and through it the top's ``levels``).
