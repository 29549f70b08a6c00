029 Pass B: ssu_top whole sign-off, recorded
============================================

1. Date and commit: 2026-12-23 07:58-09:06, commit 7c9f084 (in a work tree
   of it beside main, with the same build folder), with pass A's pending
   rows; the top's 7_eco of record 026 and the slice of record 025.
2. Configuration: ``signoff/ssu_top.toml``, ``-j 8``, patience 4, with
   ``--record``.
3. Command: ``signoff run signoff/ssu_top.toml -j 8 --record --out
   build/signoff/ssu_top`` (68 minutes, beside ``make checks``).
4. Seen (``reports/signoff/ssu_top_whole.txt``, ``runs/signoff.csv``):

   1. SIGNOFF FAIL, 22 checks pass; failed: crossings, routing, drc, lvs,
      slack, electrical; open: clocks.
   2. Slack: setup -53.1 ps at SS (473 of 13,779 endpoints, ``uop_valid``
      to ``store_stride[46]_reg``), +57.9 ps at TT, +118.3 ps at FF; hold
      +20.0 / +1.9 ps func (SS / FF), -0.5 ps shift FF (``lw_credit`` to
      ``u_lw_out.credit_in_q_reg``); output setup -35.5 ps
      (``u_slice_7/scan_out`` to ``scan_out[28]``, func).
   3. Clocks: port-register skew 50.7 ps (62.5 ps; pass A 120.3 ps); clock
      slew 65.3 ps at TT on 14 of 6,142 pins (60 ps); latency 808 ps.
   4. Electrical: no miss (pass A 338 slew misses); its pass A pending row
      failed as having nothing under it, as did the rows for setup at TT
      and hold at FF func.
   5. Routing, drc, lvs: 182 router markers, 27 M5.AUX.3 deck markers and
      one VDD short, all at the south slices' spine-facing edge (record
      026). Crossings: 32 unlisted, ``scan_in`` to the slices'
      ``scan_in`` pins, taken as asynchronous after the func-mode false path.
   6. Power 23.86 mW (the top's own cells, TT), IR 0.99% (top alone), die
      131,301 um2 (goal at most 134,200), 55,642 cells placed.

5. Decided: the top is not signed off. New pending rows for each open item;
   a static ``[[crossing]]`` entry for ``scan_in`` in func mode.
6. Changed after: signoff/pending, signoff/ssu_top.toml (not yet run).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_top/clock.tcl``, sink slew limit: In pass B one builder
      buffer of the east end's datapath gate drove 18 loads, flops among
      them, and 14 of its flops missed at 65.3 ps at TT (TT probe of pass
      B's 7_eco: ``clkbuf_2_0_0_u_clk_rst.u_dp_icg.u_icg_n5_gclk``).
