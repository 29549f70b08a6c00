001 First placement of both levels, and the early checks
========================================================

1. Date and commit: 2026-12-22 04:01 (commit 3584b3a, which records the
   runs). Flow of 3584b3a, RTL of 81c7646.
2. Configuration: ``ssu_slice`` and ``ssu_top`` to 3_place; THREADS 4 (the
   default then); func mode, SS (0.63 V, 100 C), 5% OCV, 35 ps setup
   uncertainty, placement parasitics. Slice outline from the synthesised
   area at 54% (architecture plan 5); top with a 90 um spine, 8 um from the
   last slice column to a 68 um east end, no placement regions.
3. Command: ``make slice``, ``make slice-views``, ``make top``; then
   ``signoff run signoff/ssu_slice.toml --early build/ssu_slice/1_synth.v``
   and the same for ``ssu_top``.
4. Seen (``3584b3a:reports/place/ssu_slice_summary.txt``,
   ``ssu_top_summary.txt``, ``ssu_top_congestion.txt``; README 3.3 and 3.4
   of that commit):

   1. Slice: die 100.656 x 77.760 um, 53.9%, setup +20.5 ps (TNS 0), hold
      +59.1 ps at SS, 24,469 cells (3,638 buffers), SLVT 0.3%, global route
      without overflow.
   2. Top: die 508.680 x 257.580 um (1.97:1), 53.1%, setup +26.8 ps (TNS 0),
      hold +59.4 ps at SS, 40,610 cells (8,248 buffers), SLVT 0.1%; global
      route without overflow, M2 25.7%, M7 1.1%; east mouth (8 um window)
      47.8% mean, 74.3% most.
   3. The east-end units (address queues, merge, port registers, line-write
      register) were placed in the middle of the spine; the 68 um east end
      held port buffers only (README 5.2 of commit 04156d3; picture
      ``docs/pictures/ssu_top_3_place.png`` of 3584b3a).
   4. Early checks: SIGNOFF PARTIAL at both levels, lock, sdc, constrained
      and exceptions passing.

5. Runs of the flow's bring-up, recorded only in flow comments of 3584b3a
   (no report kept):

   1. Slice 3_place with ABC's default ``-D`` script: the 49-bit address
      adder became a 35-level carry chain of MAJ cells, 1,200 ps of cell
      delay at SS (``flow/lib/synth.tcl``).
   2. Slice 3_place with an SLVT repair pass after a first RVT/LVT pass:
      0 SLVT cells; the resizer fixes its cell choice at its first
      ``repair_timing`` of a session (``flow/ssu_slice/eco.tcl``,
      ``flow/ssu_top/eco.tcl``).
   3. First top grid: with M9 strap gaps up to 2.0 um, pdngen kept every
      other strap; a 100 x 100 um test grid kept 8 of 14 straps at gaps of
      1.04-2.0 um and all 14 at 2.2 um (``flow/ssu_top/floorplan.tcl``).

6. Decided: the floorplan stands for both levels; the top's east-end units
   go into placement regions (record 004); ABC runs the project's own
   script (``flow/lib/abc_speed.script``); SLVT is allowed before the first
   setup repair; M9 bundles use 2.0 um straps at 2.2 um spacing.
7. Changed after: commit caa20a8 (east-end and column regions, clock trees,
   routing of the slice).

8. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/lib/synth.tcl``, ABC script: ABC's default script for -D
      rewrote the slice's 49-bit address adder into a 35-level carry chain
      of MAJ cells (1,200 ps of cell delay at SS; first slice run,
      ``build/ssu_slice/reports/3_place.setup_paths.rpt``).

   b. ``constraints/README.md``, section 3, slice budgets: The first placed
      top (this flow on the RTL of commit 81c7646, func mode, SS, placement
      parasitics, slice views from the slice's 4_cts) used less than its
      share: from a slice's ``sub_data`` pin to the column port register 377
      ps (slack 507.6 ps, ``u_slice_4`` to ``col_data[346]_reg``), with
      295.4 ps of slack left into ``ctl_*`` pins and 317.1 ps into
      ``lane_*`` pins.
