047 The release run of 7aeae70 ends short at scan_out; chain tails near their ports; release run of 3929f3e begun
==================================================================================================================

1. Date and commits: 2026-12-25 04:50 to this record's commit. The release
   run of commit 7aeae70 (record 046 f) resumed; flow of commit 3929f3e
   (the scan stitch ends a chain far from its ``scan_out`` port on its
   domain's flop nearest the port: ``flow/lib/scan.tcl``,
   ``ssu_scan_near_tails``; the top sets ``ssu_scan_tail_um`` 200 in
   ``flow/ssu_top/setup.tcl``). signoff 1.6d.
2. Configuration: (a) the release run of 7aeae70, resumed by ``make
   signoff`` in its clean clone (THREADS 8, the locked limits beside it);
   (b) scratch: the top's 3_place, 4_cts and global route with the new
   stitch on a copy of (a)'s top 2_floorplan and links to (a)'s slice
   views, THREADS 6, run by hand (``openroad flow/stages/place.tcl``,
   ``cts.tcl``, and ``route.tcl`` cut after its global-route repair);
   (c) the release run of 3929f3e: ``make signoff`` in a clean clone with
   an empty build folder, empty HOME, THREADS 8, the locked limits beside it.
3. Commands: ``make signoff`` (a, c); ``signoff run signoff/ssu_top.toml
   --only slack`` on (a)'s top (section 4 a); the scratch stages as in 2 b.
4. Seen:

   a. Release run of 7aeae70, resumed 04:50:30 after the session stop that
      ended it in the top's 7_eco (record 046 f). The content stamps kept
      every finished stage: signoff-inputs, slice-final, slice-views and
      top-synth passed in 7 s each; top-final went on from 6_final;
      signoff-run-slice ran again beside it (1,055 s): SIGNOFF PASS, 28
      checks, the same figures as the first run (setup +4.36 ps, hold
      +6.20 ps at FF, 13.915 mW). The top's 7_eco (SPEF, then the SDC, as
      sign-off reads them): setup -44.3 ps before repair, hold +51.9 ps at
      SS and -10.2 ps at FF; 128 Vt swaps took setup to -16.8 ps, where
      "no cell left to swap on the 50 worst paths"; the useful-skew step
      placed nothing, since its worst eight endpoints were all output
      ports (``scan_out``); 403 hold buffers; 3,214 nets routed again
      (2,415 beside new cells), no overflow. Detailed route: 10,972
      markers, then 936; DRT-1231 (no access point on
      ``u_merge_plan.rec_c_q[45]_reg/SI``) in the third pass, that net
      routed again, and the route begun again (11,634 markers after its
      first pass), which ran all 64 passes and ended at 666 markers (199
      EOL keep-out, 179 metal spacing, 113 shorts, 99 rechecks and others;
      most of them on M2 and M3 at x 420-480 um, y 80-180 um, the east
      end's merge logic, where the hold buffers stood); 1 h 9 min, 30.7 GB
      peak. The stage does not stop on markers (it records
      ``router_drc_markers``). Second pass: 10 Vt swaps, setup -16.7 ps
      (``scan_out``), hold +47.1 ps at SS and +17.6 ps at FF, 60,294
      cells, SLVT 12.6%. Phase 3 began at 07:41:57 (four-state simulation
      passed in 20 s) and was stopped by hand at 07:52, with the top's
      sign-off, the checks and the hand-off unfinished: a top with 666
      router markers and -16.7 ps of setup by the reading that agrees
      with sign-off cannot pass, and the cores went to (c)'s run. No
      sign-off figure of this top exists.
   b. Cause of the ``scan_out`` misses. The top's stitch splits the
      datapath-gate domain (5,651 flops, 5,330 of them at x of 400 um and
      more, the east end) into seven strips across x; six of them lie in
      the east end, so those chains' tails stood 513-541 um from their
      west-edge ports (Manhattan, from the chain files of (a)'s 3_place).
      The port's path at 6_final (``scan_out[33]``): clock-to-output
      110.6 ps, then 434.7 ps of wire in eleven buffers across the die;
      launching clock at 876.5 ps, required time 1,350.5 ps (the reference
      register's clock at 815.5 ps, plus 1,250 ps, less 35 ps of
      uncertainty and the 680 ps budget): -71.3 ps.
      At a 680 ps budget about 425 ps of wire remains after clock-to-output,
      about 450 um at SS; no Vt swap makes up 60-90 um more.
   c. Scratch (2 b) with the new stitch: chains 0-6 end on
      ``g_addr_q[4].u_addr_q.land_q[*]_reg`` flops, 127.9-134.6 um from
      their ports (was 228.7 um for chain 0, 512.8-541.1 um for chains
      1-6); chain lengths 801, 808, 808, 809, 808, 808, 809, 609 (were
      807 x 5, 808 x 2, 609); no lockup latch. Against (a)'s stages at
      THREADS 8: 3_place setup -8.9 ps, TNS -292.0 ps (-118.0 / -3,238.8
      ps); 4_cts +16.4 ps (-11.2 ps); global route -93.2 ps before repair
      (-109.7 ps), -29.7 ps and TNS -122.2 ps after it (-86.6 / -230.6
      ps), no overflow. After the repair the worst are
      ``u_merge_plan.hit0_reg`` (-29.7 ps; (a)'s 7_eco Vt swaps met that
      path) and the slices' ``scan_out[30]`` and ``[13]`` (-18.2 and
      -13.4 ps by the stage's reading of the port budgets, which is not
      sign-off's: README section 5 item 3); no top chain's ``scan_out``
      among the worst ten.
   d. Release run of 3929f3e started 06:24:10: signoff-inputs 7 s,
      top-synth 119 s, slice-final 56 min, slice-views 159 s; its slice's
      7_eco.def, 7_eco.v, stage summary and the three Liberty views are the
      same bytes as (a)'s; signoff-run-slice 855 s (SIGNOFF PASS); the top's
      3_place and 4_cts give (c)'s figures exactly at THREADS 8 (setup
      -8.9 ps and +16.4 ps; chain tails and lengths as in c); global route
      -29.7 ps after repair, hold +7.4 ps at FF; detailed route 23,783
      markers after the first pass, 0 after the seventh (5_route -29.7 ps by
      global-route parasitics); 6_final setup -54.0 ps
      (``u_merge_plan.hit0_reg``; no top chain's ``scan_out`` among the
      worst three), hold +38.4 ps at SS and -4.3 ps at FF by the stage's
      reading. 7_eco (SPEF, then the SDC): setup -54.0 ps, hold +53.7 ps
      at SS and +8.7 ps at FF, so no endpoint missed hold and no hold
      buffer was added (the hold step of 037d31a would add none either);
      151 Vt swaps to +9.7 ps; useful skew: one BUFx2 R on
      ``uop_ready_reg``'s clock (setup 9.7 to 29.0 ps by the procedure's
      reading) and one on its scan input (SI hold 30.4 ps); 1 slew swap;
      2 new cells, 22 nets routed again, no overflow. The ECO's detailed
      route was running when this record was written (10:30); the top's
      sign-off, the checks and the hand-off (phase 3) follow it.
   e. Why (a)'s ECO grew (probe: (a)'s 6_final, its SPEF, then the SDC,
      SS and FF, THREADS 4): two endpoints missed hold at FF, both scan
      inputs (``u_clk_rst.force_q[0]_reg`` to
      ``g_addr_q[0].u_addr_q.size_i[12]_reg/SI`` -10.2 ps,
      ``u_uop_dec.pm_lat_max_q[4]_reg`` to
      ``u_uop_dec.pm_store_cyc_q[4]_reg/SI`` -1.1 ps); 397 endpoints lay
      under the 25 ps margin (2 under 0, 4 under 5, 15 under 10, 19
      under 15, 22 under 20, 335 under 25; 267 scan inputs, 124 data
      pins, 6 slice inputs). The stage ran the resizer's hold repair once
      any endpoint missed, with the block's margin, so it took all 397:
      403 buffers. Commit 037d31a gives delay only to the endpoints that
      miss, each up to the margin, by BUFx2 R on the pin alone, kept while
      the pin's setup stays at 0 ps or more (``ssu_eco_hold_fix``). The
      same probe with it, to the end of the repair (no route): 7 buffers;
      ``size_i[12]_reg/SI`` -10.2 to +30.8 ps, ``pm_store_cyc_q[4]_reg/SI``
      -1.1 to +29.5 ps (new wires without parasitics), setup at those pins
      886.7 and 887.5 ps; worst hold at FF then +0.6 ps (an endpoint that
      did not miss), setup -16.8 ps as before. The same commit looks the
      timer's instances up in the database by ``sta_to_db_inst``: the
      first probe stopped in ``findInst`` on a printed name, whose
      brackets the database holds escaped.

5. Decided: commit 3929f3e's stitch; the release run of 7aeae70 does not
   stand for release 1.0 (its top misses setup on ``scan_out``); the
   release run of 3929f3e does, once it ends, with every figure it gives.
6. Changed after: documents and records only (this record's commit).

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_top/setup.tcl``, tail limit: Release run of 7aeae70,
      6_final: six east-end tails 450-490 um out, ``scan_out[33]`` -71.3 ps,
      7_eco -16.8 ps after its Vt swaps.
