020 Pass A: ssu_top whole sign-off, recorded
============================================

1. Date and commit: 2026-12-23 01:41 (commit db35a51, which records the
   run); run 00:21 to 01:30 (file times of ``build/signoff/ssu_top/``; 68
   minutes, README 3.6). Databases of record 017 (flow of 0e8aa8e, RTL of
   10564a1); the configuration before commit 9ffacd6 (no [[allow]] entries
   for constant outputs and unread inputs); signoff 1.6d.
2. Configuration: ``ssu_top``, 7_eco database and GDS, the slice's views;
   func and shift at SS, TT and FF; sign-off's extraction; ``-j 8``,
   patience 4.
3. Command: ``signoff run signoff/ssu_top.toml -j 8 --record`` (output
   folder ``build/signoff/ssu_top``).
4. Seen (``build/signoff/ssu_top/report.json``; README 3.6):

   1. SIGNOFF FAIL: 25 checks pass; failed: structure, slack, clocks,
      electrical. Not applicable: frozen, antenna, levels, faults, record.
   2. structure: 11 constant outputs (``lw_addr[5:0]``, ``st_data[31:27]``)
      and 12 unread inputs (``uop_data[127:116]``) not listed under
      [[allow]].
   3. slack: setup at SS -171.4 ps, ``uop_valid`` to ``uop_ready_reg/D``,
      364 of 13,813 endpoints (TNS -20.14 ns); TT -19.7 ps (9 endpoints);
      FF +64.7 ps. Hold at FF -5.1 ps, one endpoint
      (``g_addr_q[0].u_addr_q.land_q[41]_reg/QN`` to ``land_q[22]_reg/SI``,
      func and shift); hold SS / TT +22.7 / +10.9 ps. Shift setup at SS
      +5,253 ps.
   4. clocks: port-register skew 120.3 ps at SS (``st_data[18]_reg``,
      149 of 780 port registers over 62.5 ps), 98.0 ps at TT, 82.2 ps at
      FF; tree slew 111.6 ps at TT (``u_uop_dec.sub_err_q[6]_reg/CLK``, 2
      of 6,142 pins over 60 ps); mean arrival 959 ps at SS.
   5. electrical: at SS 338 slew misses (worst ``col_data[1621]_reg/D``
      460 ps against 320 ps) and 7 capacitance misses (``_41162_/Y``
      28.69 fF against 23.04 fF); 8 (TT) and 11 (FF) clock-leaf input slews
      (``clkbuf_leaf_16_clk_dp/A`` 345 ps).
   6. Passed among others: DRC (258 rules, 0 violations), LVS (59,745 nets),
      routing (0 of 59,743 nets open), equiv (6,142 registers), mutants
      (26 of 30, control 19 of 20), gatesim, power (25.16 mW, clock
      6.20 mW, the top's own cells at TT), IR (VDD 1.314%, 9.2 mV at
      ``clkbuf_6_19__f_clk_dp`` (485.1, 122.9) um; VSS 0.673%).
   7. Size: 54,956 cells placed, 32,099 logic cells, 34,601 synthesised;
      die 134,104.27 um2, utilisation 53.06%; wire 1,350,952 um.
   8. ``runs/signoff.csv``: the 23 ``ssu_top`` rows written (commit
      db35a51).

5. Decided: structure answered by [[allow]] entries with their
   specification sections (record 021); slack, clocks and electrical
   listed in signoff/pending with their causes (README 5.2-5.5).
6. Changed after: commit db35a51 (pending rows, recorded figures), and the
   second whole run (record 022).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/lib/place.tcl``, repair margins: Pass A's top:
      ``col_data[1621]_reg/D`` at 460 ps of slew against 320 ps, extracted,
      from 5_route's global-route estimate.
