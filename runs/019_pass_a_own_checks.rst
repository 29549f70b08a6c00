019 Pass A: own checks over the hierarchy
=========================================

1. Date and commit: 2026-12-23 01:22 (commit 3070361, which records the
   run); run 00:21 to 01:07 (file times of the run folder). Checks code of
   4d590a8 (``checks/`` and ``mk/checks.mk`` unchanged since); excerpts
   written at 9ffacd6 with changes not yet committed. Databases of records
   015 and 017 (slice 7_eco of 2026-12-22 22:34:50, top 7_eco of
   2026-12-23 00:15:23).
2. Configuration: both levels' 7_eco with extracted parasitics
   (``extract_parasitics``, the platform's rules), each slice instance with
   its own SPEF; func and shift at SS and FF; power at TT from the bench's
   activity on the gate-level netlists; CHECKS_THREADS 4 (the default; the
   run's own value is not recorded).
3. Command: ``make checks``, then ``make checks-reports`` (run folder
   ``build/checks/run_7_eco_7_eco``). The run ended on limits not met
   (check scripts' status 1, README 3.7), not on a check that could not
   run (status 2).
4. Seen (``reports/timing/summary.txt``, ``reports/power/summary.txt``,
   ``reports/ir/summary.txt``, ``reports/figures/summary.txt``,
   ``reports/scan/flush.txt``):

   1. Flat setup, func, SS: -135.0 ps (TNS -12.16 ns); worst ``scan_in[13]``
      to the SI pin of ``u_slice_3``, then ``g_addr_q[0]`` landing flop to
      ``u_merge_plan.hit0_reg`` -124.6 ps (README 3.7). Shift setup at SS
      +3,603.7 ps.
   2. Flat hold, func: -26.5 ps at SS, -25.4 ps at FF; shift: -22.1 ps at
      SS, -32.5 ps at FF (the chains' own pins +22.7 / -5.1 ps).
   3. Core-clock skew over all flops of the hierarchy: 358.8 ps at SS
      (earliest ``u_slice_5/stg_wdata[58]_reg`` 788.5 ps, latest
      ``g_addr_q[4].u_addr_q.land_q[25]_reg`` 1,147.3 ps), 239.5 ps at FF,
      against at most 100 ps (the requirements, Exit). Within a slice
      67.1 ps (worst of 8); over all slices' flops 117.4 ps; the top's own
      flops 336.6 ps.
   4. Standard-cell power, peak window (TT): 76.757 mW (top 25.166 mW,
      slices 6.449 mW each); idle 2.445 mW, 3.19% of peak (at most 15%:
      met); SRAMs 32 x 2 mW counted apart (requirements, 8).
   5. IR drop at peak, top at the slice pins plus the slice's own: VDD
      1.585% (1.233% + 0.352%), VSS 1.192% (at most 2.4%, architecture
      plan 6); at 1.25 x peak VDD 1.981%, VSS 1.489% (under 3%, Exit). Worst
      VDD of the top's own cells at (485.0, 122.9) um, the east end.
   6. Figures: SLVT 1.74% (slice), 10.11% (top) (at most 32%); slice
      utilisation at floorplan 52.41% (judged as at least 54%: miss), routed
      56.46%; widest channel 8.016 um (at most 12 um); outline 500.688 x
      267.840 um, 1.869:1.
   7. Scan: 40 chains traced, 29,758 flops, 491-808 a chain, 8 lockup
      latches; flush 6,602 bits, 0 errors. The check's own bad input: a
      copy with the SI of ``g_addr_q[4].u_addr_q.e_p[31]_reg`` tied to 0
      fails the trace and the flush (60 errors, CHK FLUSH FAIL).

5. Decided: the misses stand as listed in README 3.7 and 5 (items 2-4, 7);
   the IR and idle-power limits are met on pass A.
6. Changed after: commit 3070361 (excerpts, IR maps
   ``docs/pictures/ssu_top_7_eco_ir_*.png``, ``ssu_slice_7_eco_ir_*.png``).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``constraints/README.md``, 4.1: Pass A's flat timing read its worst
      setup path from ``scan_in``, ``scan_in[13]`` to ``u_slice_3``'s first
      SI pin, -135.0 ps at SS.

   b. ``constraints/README.md``, 4.1, the slice's SDC: The slice's own
      ``scan_in`` paths met setup without the exception (+66.5 ps at SS,
      slice 7_eco of 2026-12-23 04:27 with the flow's SPEF).
      ``write_timing_model`` on that 7_eco: ``setup_rising`` and
      ``hold_rising`` at ``scan_in[3:0]`` without the exception,
      ``hold_rising`` only with it.

   c. ``constraints/README.md``, 4.1, flat timing: Flat timing with the
      exception: func SS setup WNS -124.6 ps, TNS -11.56 ns (from -135.0 ps,
      -12.2 ns), the worst path now ``g_addr_q[0]`` landing flop to
      ``u_merge_plan.hit0_reg``; pass A's export
      (``build/checks/run_7_eco_7_eco/export``), the SDC with the exception.
      Hold unchanged (-26.5 ps at SS).

   d. ``constraints/README.md``, 4.1, runs: ``signoff run
      signoff/ssu_top.toml --early build/ssu_top/1_synth.v`` and the same
      for the slice: ``sdc``, ``constrained`` and ``exceptions`` pass (the
      top: 5 exceptions, 32 endpoints excepted, the slices' ``scan_in`` pins
      through their views); the slice's runs with the exception in its SDC
      (early on its 3_place.odb, ``--only
      sdc,constrained,exceptions,crossings`` on its 7_eco.odb) passed too,
      before it was left out of the slice's SDC for the views' sake. The
      proof: both levels' 1_synth.v and 7_eco.v (slice of 2026-12-23 04:51,
      top of 00:15, flat: 1,121,524 cells) prove; a slice netlist with
      ``scan_in[0]`` on a gate's input, and the slice with ``scan_en`` left
      free, fail it.
