016 Pass A: ssu_slice whole sign-off, recorded
==============================================

1. Date and commit: 2026-12-22 23:07 (commit 8958c91, which records the
   run); run 22:56 to 23:04 (file times of ``build/signoff/ssu_slice/``).
   Databases of record 015 (flow of 0e8aa8e, RTL of 10564a1); signoff
   1.6d.
2. Configuration: ``ssu_slice``, 7_eco database and GDS; func and shift at
   SS, TT and FF; sign-off's extraction; ``-j 6``.
3. Command: ``signoff run signoff/ssu_slice.toml -j 6 --record`` (output
   folder ``build/signoff/ssu_slice``).
4. Seen (``reports/signoff/ssu_slice_whole.txt``,
   ``reports/signoff/ssu_slice_items.txt``,
   ``build/signoff/ssu_slice/report.json``):

   1. SIGNOFF OPEN: 26 checks pass; open: mutants (23 of 30 caught,
      76.7% against 85%; 2 others proved equivalent; control 20 of 20).
      Not applicable: frozen, antenna (the kit has no antenna rules),
      rebuilt, levels, goals, faults, record.
   2. Setup at SS +3.1 ps (``ctl_desc_valid`` to ``u_ctl.q_vl[13]_reg/D``),
      output setup +11.0 ps; setup TT / FF +92.0 / +135.7 ps; hold SS / TT
      / FF +34.0 / +18.0 / +10.1 ps; shift setup at SS +4,623 ps.
   3. Clocks: port-register skew 40.3 ps at SS (at most 62.5 ps), tree
      slew 26.6 ps at TT (at most 60 ps), mean arrival 454 ps at SS.
   4. Power at the peak window (TT): 14.55 mW, of it the SRAMs 8.06 mW
      (2 mW each from the limits, design review DR-13) and the clock
      2.05 mW. IR drop VDD 0.353% (2.47 mV at ``clkbuf_macro_1``), VSS
      0.326% (at most 2.4%).
   5. DRC 258 rules, 0 violations; LVS, routing (0 of 26,008 nets open),
      electrical (worst slew 285 ps against 320 ps), equiv (2,953
      registers), gatesim (MBIST passes and detects the injected fault on
      the final netlist) pass.
   6. Size: 25,853 cells placed, 20,829 logic cells, 23,337 synthesised;
      die 7,827.01 um2, utilisation 56.46%; wire 173,605 um.
   7. ``runs/signoff.csv``: 22 figures written for ``ssu_slice``.

5. Decided: the slice's setup rows leave signoff/pending; only the mutant
   row stays. The slice is hardened as it stands for the top (views of
   6_final, record 015).
6. Changed after: commit 8958c91. The die-area goal locked later (commit
   e3fa1f0: 7,480-7,660 um2) excludes this slice's 7,827.01 um2.
