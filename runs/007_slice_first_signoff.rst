007 Slice: first whole sign-off run
===================================

1. Date and commit: 2026-12-22 07:38 (commit 0598f1f, which records the
   run). Flow of caa20a8 (the routed slice of that commit, built at 07:16),
   RTL of 10564a1, signoff 1.6d.
2. Configuration: ``ssu_slice`` from 5_route to 6_final and GDS; THREADS 4
   (the default then); sign-off ``-j 8``; func and shift at SS, TT and FF,
   sign-off's extraction. No ECO stage in the chain yet.
3. Command: ``make slice-final slice-views``, then ``signoff run
   signoff/ssu_slice.toml -j 8 --record``.
4. Seen:

   1. Flow, 5_route on global-route parasitics: setup +0.6 ps (TNS 0), hold
      +39.9 ps at SS and +15.8 ps at FF, no overflow, 0 router markers,
      25,850 cells, 56.5%
      (``caa20a8:reports/route/ssu_slice_5_route.summary.txt``).
   2. Flow, 6_final on the flow's own extraction: setup -19.7 ps, within
      2 ps of sign-off's -17.9 ps (comment of ``flow/stages/eco.tcl``,
      commit 7170fc2; the 6_final report of this run was overwritten).
   3. Sign-off: SIGNOFF OPEN, 25 checks pass. Open: setup at SS
      -10.3 ps (``u_pack.p1_v_reg`` to ``seg_q[104]``) and output setup
      -17.9 ps (``sub_data[454]``, a port buffer after the flop), and the
      mutants (23 of 30) (``0598f1f:signoff/pending``).
   4. Setup TT / FF +89.1 / +135.3 ps; hold SS / TT / FF +33.2 / +17.7 /
      +9.6 ps; shift setup +4,631 ps; clock latency 451 ps, skew 131 ps;
      power at the peak window 14.55 mW (SRAMs 8.06 mW at 2 mW each from
      the limits, design review DR-13); IR drop 0.35% (2.5 mV); DRC, LVS,
      routing, gatesim (MBIST passes and detects the injected fault on the
      final netlist), equiv pass (README 3.5 of commit 04156d3).
   5. ``runs/signoff.csv`` as recorded (``0598f1f:runs/signoff.csv``):
      ``setup_slack_ns`` -0.01787, ``hold_slack_ns`` 0.009645,
      ``power_mw`` 14.5505, ``wire_length_um`` 173,817.

5. Decided: the last setup is repaired on the routed, filled database by an
   ECO stage on extracted parasitics, not by more margin before routing;
   the lockup latch is listed under [[allow]].
6. Changed after: stage 7_eco (record 008); the slice's setup rows in
   signoff/pending name the ECO (commit 025b3dd).
