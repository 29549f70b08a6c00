045 Closure build, 7_eco again: useful skew on uop_ready_reg, capacitance repair
=================================================================================

1. Date and commits: 2026-12-24 from 14:21 UTC, in the working checkout on
   record 044's build folder. Flow of commit 3d30380 (7_eco's capacitance
   repair and useful skew, ``flow/stages/eco_lib.tcl``); every other input
   of every stage is 046a791's. signoff 1.6d.
2. Configuration: THREADS 8 for the stages; sign-off ``-j 6`` (slice),
   ``-j 8`` (top); probes 4 threads.
3. Commands: ``signoff run signoff/ssu_top.toml -j 4 --only clocks,levels``
   on record 044's top (own ``--out``); probes in a scratch folder;
   ``make top-final THREADS=8 -o build/ssu_top/6_final.odb``;
   ``make slice-final``; ``make signoff-run-slice``; ``make
   signoff-run-top``; ``make checks``.
4. Seen:

   a. Record 044's top, sign-off ``clocks`` alone (the whole run had not
      reached it): pass; port-register skew 46.6 ps SS, 54.8 ps TT,
      59.4 ps FF against 62.5 ps (``u_bist_ctl.info_q[6]_reg`` earliest at
      TT and FF), clock-pin slew 39.7 ps at TT against 60 ps; 73 min at
      ``-j 4``.
   b. The port path that missed (sign-off's report,
      ``timing/func/SS/setup.rpt``): ``uop_valid`` budget 680 ps after the
      reference register ``g_addr_q[4].u_addr_q.e_q[27]_reg`` at 852.3 ps
      (late); the capture flop ``uop_ready_reg`` sits at x = 216 um, in the
      spine beside the decoder whose pop it also reads, at 708.7 ps (early)
      on gate clone n2's leaf; the data run from the west-edge pin to it
      through six wire buffers (about 185 ps). A probe on 7_eco with its
      SPEF: setup -2.7 ps at the flop's data pin, 182.6 ps of setup slack on
      every path from the flop, 70.1 ps of hold at its data pin, 25.3 ps on
      paths from it. Useful skew on that flop alone costs nothing else.
   c. A first probe script that used ``report_checks -from`` the flop's
      clock pin ran 28 min without output and was stopped (the closing
      notes' trap: the clock passes the root mux ahead of the budgets'
      reference pin); pin slack properties gave the figures of b.
   d. Capacitance: on record 044's 6_final, with its SPEF, the full report
      (``report_check_types -max_capacitance``) shows ``_42559_/Y``
      23.60 fF on a 23.04 fF limit while the cell is still AOI21x1 R, and
      ``-violators`` and ``sta::max_capacitance_violation_count`` show
      none; swapped to L the same. The R and L cells have the same limit:
      the miss came from the wire (53 um to ``col_data[1538]_reg/D``), not
      from the slew swap, as record 044 and the README had said. A Vt swap
      cannot mend it; a buffer at the driver can.
   e. A first edit put the skew cell in ``flow/ssu_top/eco.tcl``, which
      the placement and tree stages also read: make ran 3_place again
      (same figures, -118.0 ps, 55,287 cells; a database of other bytes)
      and had started 4_cts when it was stopped; the setting moved to
      ``flow/stages/eco_lib.tcl`` and ``flow/ssu_top/eco.tcl`` was restored.
      The stamps of this build folder therefore mark 4_cts onward stale;
      7_eco was run with make told to take 6_final.odb as it stands
      (``-o``), so 4_cts to 6_final are record 044's.
   f. Slice: ``make slice-final`` with the new flow: 7_eco.odb the same
      bytes as before (md5 41e183f0...), no capacitance buffer (worst pin
      ``_40283_/Y`` 10.41 fF on 23.04 fF), no skew cell (the slice has no
      entry). Sign-off ``--record``: SIGNOFF PASS, 28 checks, setup
      +1.65 ps, hold +6.50 ps, 13.918 mW (runs/signoff.csv unchanged;
      ``reports/signoff/ssu_slice_whole_045.txt``).
   g. Top 7_eco (``reports/route/ssu_top_7_eco.*``): a BUFx4f R
      (``ssu_cap_0``) at ``_42559_`` takes its load; 120 Vt swaps to
      -2.7 ps (no cell left, as record 044); useful skew on
      ``uop_ready_reg``: one BUFx2 R -2.7 to +17.2 ps (under the top's
      20 ps margin), a second +38.2 ps, launch 136.1 ps, hold at its data
      pin 49.4 ps (both kept; the new wires read without parasitics); 5 slew
      swaps; 3 new cells, 25 nets routed again (20 beside the new cells),
      no overflow; detailed route 237, 125, 122, 0 markers in four
      iterations, 60 min (27 min for each of the first two: the router
      walks the whole die; 28-30 GB). Second pass on the new extraction:
      setup +19.6 ps, worst capacitance pin 2.02 fF under its limit, no slew
      miss; 2 Vt swaps, none undone. Closing report: setup +20.4 ps, hold
      +17.2 ps SS, +0.1 ps FF on ``uop_ready_reg/SI`` from
      ``u_uop_buf.b_q[14]_reg`` (its predecessor on the chain, on the same
      leaf: the 41 ps of skew came off this hold; next 10.9 ps); 59,999
      cells, 53.1%, SLVT 12.6%. The skew procedure judged hold at the data
      pin only, not at SI: a weakness of this commit.
   h. Own checks (``make checks``, 4 threads, beside the top's sign-off):
      flat setup +8.8 ps func SS (``u_slice_3`` to ``scan_out[14]``),
      +2,965.3 ps shift; hold +17.2 / +0.1 ps in both modes (SS / FF; the
      SI path of g); core-clock skew 82.8 ps SS, 81.1 ps FF; SLVT 2.15% /
      12.61%; utilisation 54.05%, channels 8.004 um, aspect 1.860.
      Power at TT from the bench: peak 71.820 mW of standard cells, idle
      5.19% of it; IR at 1.25 x peak 2.608% VDD, 1.987% VSS (top at the
      slice pins plus the slice's own); every chain flushes. Status 0.
   i. Top sign-off (``make signoff-run-top``, ``-j 8 --record``, 2 h 35 min):
      SIGNOFF PASS, 29 checks (not applicable: frozen, antenna, levels,
      faults, record); slack setup +20.4 ps at SS (``st_col_sel[0]_reg`` to
      ``col_data[175]_reg``), hold +0.1 ps at FF (``uop_ready_reg/SI``, as
      g) in both modes, +7.0 ps at TT; electrical 13 items (no slew or
      capacitance miss); clocks 10 items; power 25.25 mW; IR, routing (9,270
      s: tiles traced), DRC (270 windows), LVS, grid, crossings, mutants,
      gatesim, goals pass. runs/signoff.csv rewritten by the run
      (``reports/signoff/ssu_top_whole_045.txt``).

5. Decided: the capacitance repair and the useful skew stay. Both levels
   pass sign-off and the own checks on this build; the SI hold at FF
   (0.1 ps) is met without margin and listed with its next step (README,
   section 5, item 1); release 1.0 waits for ``make signoff`` from a clean
   checkout (README, section 5, item 13).
6. Changed after: documents and records only.
7. Moved from the comment of ``flow/stages/eco_lib.tcl``
   (``ssu_eco_clock_delay``; record 050): ``uop_ready_reg`` sits on an
   early leaf of the west end, 143 ps before the port budgets' reference
   register at SS, with 182.6 ps of slack after it; it missed by 4.1 ps
   at sign-off (record 044). On its scan input the skew took hold from
   41 ps to +0.1 ps at FF.
