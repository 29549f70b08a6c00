046 Useful skew with the scan input judged; builds that repeat; release run begun
==============================================================================

1. Date and commits: 2026-12-24 22:08 to 2026-12-25 (this record's
   commit). Flow of commit b3032e7 (7_eco's useful skew judges hold at the
   capture flop's scan input too; ``flow/stages/eco_lib.tcl``); make
   signoff in phases (``mk/signoff.sh``, commits b3032e7 and 221dc46);
   ``make test`` side by side (commit 4a523a3); the bench's stores right
   behind BIST_START and CREDIT_DEPTH (commit f19dc11). signoff 1.6d.
2. Configuration: (a) scratch 7_eco: THREADS 6, a scratch build folder with
   copies of record 045's top files up to 6_final (record 044's build) and
   links to its slice views; (b) release run: a clean clone of 221dc46 with
   an empty build folder, THREADS 8; (c) CI dry run: a clean clone of
   f19dc11, empty HOME, THREADS 4, TEST_JOBS 4.
3. Commands: (a) ``openroad flow/stages/eco.tcl`` then
   ``flow/stages/eco_retime.tcl`` (BLOCK=ssu_top, BUILD_DIR the scratch
   folder), as ``make top-eco`` runs them; (b) ``make signoff``; (c)
   ``sh .ci/run``; the UB-4 probe: the top bench (Verilator) with a scratch
   run of four stores behind barriers and a trace of ``seq``'s acceptance.
4. Seen:

   a. Scratch 7_eco (commit b3032e7 on record 045's top 6_final, SS and FF
      loaded): the same capacitance buffer and 120 Vt swaps as record 045
      (worst -2.7 ps, ``uop_valid`` to ``uop_ready_reg``); useful skew:
      first BUFx2 R on ``uop_ready_reg``'s clock, setup -2.7 to +17.2 ps,
      its SI hold short of the 25 ps margin, so one BUFx2 R on SI: SI hold
      30.2 ps; second clock buffer +38.2 ps, one more on SI, 29.4 ps (the
      procedure's reading, new wires without parasitics). 5 new cells, 40
      nets routed again (32 beside new cells), no overflow; detailed route
      256, 131, 123, 0 markers in four iterations, 77 min at 6 threads
      (36 min for each of the first two; 30.0 GB peak). Second pass on the
      new extraction: setup +19.6 ps, 2 Vt swaps, none undone. Closing
      report (``reports/route/ssu_top_7_eco_046.summary.txt``): setup
      +20.2 ps, hold +49.3 ps at SS (record 045: +17.2 ps), +11.0 ps at
      FF (record 045: +0.1 ps on ``uop_ready_reg/SI``; now
      ``g_addr_q[0].u_addr_q.size_i[12]_reg`` from
      ``u_clk_rst.force_q[0]_reg``), 60,001 cells, 53.1%, SLVT 12.6%.
      No sign-off run was made on this scratch database.
   b. Release run of 221dc46 (``make signoff``, started 22:22:56):
      signoff-inputs 6 s; slice-final 3,784 s beside top-synth 129 s (the
      slice's detailed route ran beside the scratch run of a: 50 min);
      slice-views 194 s; signoff-run-slice 1,113 s beside top-final:
      SIGNOFF PASS, 27 checks (lock not applicable: the clone had no
      locked limits beside it; they were put beside it at 00:07, before
      the top's sign-off), setup +4.22 ps, hold +5.70 ps at FF, 13.914 mW,
      IR 0.60%. The run was stopped at 00:17 in the top's detailed route,
      once c's cause was found: a release built by a flow whose result
      moves with the checkout's path is not one that its checkout repeats.
   c. The release's slice is not the closure build's: 1_synth.v and
      2_floorplan.odb are the same bytes, 3_place.odb is not. Its DEF
      differs in two cells' orientation (``_29868_``,
      ``u_lane_in.cnt_f[42]_reg``, S against FS) and in the scan order of
      three flop pairs (``u_lane_in.cnt_f[42]/[43]``, two ``u_idx_buf``
      words): the stitch sorts flops by their global-placement
      coordinates, so a difference far below a site in those coordinates
      swaps neighbours. 3_place and 4_cts report the same figures; global
      route reads TNS -1,093.3 ps against -1,104.0 ps, 5_route setup
      -9.7 ps against -12.5 ps, 7_eco +4.6 ps against +1.7 ps (79 Vt swaps
      against 139). Probes on the release's 2_floorplan.odb (THREADS 4 and
      8, twice each): global placement gives the same coordinates every
      time; the stitch, run after it, gives the closure build's order when
      OpenROAD runs in the working checkout and the release's order when it
      runs in the release clone, with the same flow files (``diff -r``) and
      the same inputs. Cause: ``ssu_scan_cmp`` broke ties of equal
      coordinates by comparing the instance handles as strings, which are
      memory addresses, and those move with the process's path. Commit
      7aeae70 compares instance names (and sorts the top clock's slice list
      by name for the same reason). With it, the stitch probe gives the same
      order from two paths, and ``make slice-cts THREADS=8`` in a second
      clone at another path gives the release run's 1_synth.v, 2_floorplan
      and 3_place bytes; its 4_cts.odb differs in bytes only (the DEF
      written from each and the stage logs are the same). Carried on to
      the slice's end (``make slice-final THREADS=8`` in that clone, beside
      the release run's top): 7_eco.def and 7_eco.v are the release run's
      bytes, the stage summary is the same, the GDS is the same layout
      (KLayout's LayoutDiff; 846 bytes differ, not examined further), the
      SPEF differs only in its ``*DATE`` line; the databases differ in
      bytes.
   d. UB-4 (probe on the RTL of 221dc46, MERGE_PORTS 4): a store right
      behind BIST_START is at the buffer's head in cycle 651 (counted as in
      specification 11.3) and accepted by ``seq`` in 653: in cycle 650 no
      store is open, none waits at the head and ``bist_ctl`` is idle, so
      ``ctl_wake`` is low in 651; the same from idle and behind an open
      store. Behind a CREDIT_DEPTH write: head 2 cycles after the write
      executes, accepted 2 cycles later. A CFG_READ right behind
      BIST_START returns in 652, as 11.3 gives. The bench had not pinned
      the acceptance: an RTL variant with the barrier in the wake term
      (accepting in 651) passed all twelve runs. With four such stores in
      ``+test=bist``, each followed by a CFG_READ whose answer fixes the
      acceptance cycle, the variant fails with 20 errors and the RTL
      passes (both levels' sign-off design, bench and coverage). The new
      stores also showed 652 false T-O misses in the datapath gate check
      (a store waiting behind BIST_START stretched the window of the
      store before it); T-O now counts descriptors against stores done.
      A thirteenth bench run is refused by sign-off (at most twelve), so
      the cases are a section of ``+test=bist``.
   e. CI dry run of f19dc11: ``make test`` passed in 604 s (``sh .ci/run``
      605 s), beside the release run; CI took 2,147 s in series before.
      The mutants check passed at both levels with the new bench.

   f. Release run of 7aeae70 (``make signoff`` in a clean clone with an
      empty build folder, THREADS 8, the locked limits beside it): started
      2026-12-25 00:19:34. signoff-inputs 7 s; top-synth 130 s; slice-final
      3,730 s (7_eco: 66 Vt swaps, setup +5.0 ps, hold +22.4 ps at SS,
      +6.2 ps at FF; detailed route 10,322 markers after the first pass, 0
      after the seventh); slice-views 216 s; signoff-run-slice 1,179 s:
      SIGNOFF PASS, 28 checks (lock among them), setup +4.36 ps at SS, hold
      +6.20 ps at FF, 13.915 mW, IR 0.60%, 25,771 cells, 58.0%;
      top-final started 01:25:27: global route -109.7 ps before repair,
      -86.6 ps after (record 044: -103.5 / -61.6 ps), worst ``scan_out[33]``
      from an east-end chain's last flop (README item 2); detailed route
      24,485 markers after the first pass, 0 after the seventh (5_route
      ended 04:27); 6_final setup -71.3 ps (``scan_out[33]``; record 044:
      -37.0 ps), hold +50.2 ps at SS and -19.4 ps at FF
      (``u_lw_out.credit_in_q_reg``; record 044: +11.1 ps), 59,891 cells.
      7_eco started 04:38 and was running when this record was written. A session's stop ends its runs: the run goes on by
      ``make signoff`` in the same clone, whose content stamps keep every
      finished stage (record 047).
   g. CI dry run of e829ca1 (clean clone, empty HOME, THREADS 4,
      TEST_JOBS 4, beside the release run's slice route): passed in 717 s.

5. Decided: the scan-input judgement stays (FF hold +11.0 ps against
   +0.1 ps, setup unchanged); the stitch's tie-break by name stays; the
   release run of 7aeae70 stands for release 1.0 when it ends, with every
   figure it gives (that of 221dc46 was stopped); UB-4 closed.
6. Changed after: documents and records only (this record's commit).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/lib/scan.tcl``, ties in the serpentine order: The handles'
      order moved with the checkout's path and swapped three flop pairs
      between two builds of one commit.

   b. ``flow/lib/scan.tcl``, tails near their ports: Record 046 f: the top's
      six east-end chains ended 450-490 um from their west-edge ports, and
      6_final read ``scan_out[33]`` at -71.3 ps (a 434 ps wire).
