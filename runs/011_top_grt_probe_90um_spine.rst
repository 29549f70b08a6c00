011 Top global route with the 90 um spine
=========================================

1. Date and commit: 2026-12-22 18:53 (commit 7170fc2, which records the
   run). The database of record 010's first run (gate left east), RTL of
   10564a1. THREADS not recorded.
2. Configuration: ``ssu_top``, 4_cts database, die 488.700 x 257.580 um:
   90 um spine, 8 um from the last slice column to the east end (equal to
   the channel), 48 um east end, east-end and column regions. Global route
   on M2-M7, clocks from M4, the platform's 25% capacity adjustment.
3. Command: a global-route probe on that database (``global_route`` with
   the flow's layer settings, ``ssu_global_route_setup``).
4. Seen (``reports/route/ssu_top_grt_probe_4_cts_gate_free.congestion.txt``;
   README 5.7 of 04156d3):

   1. Total overflow 8,087; usage 29.56%. By layer: M2 3,905 (47.13%),
      M3 846, M4 1,949 (36.39%), M5 303, M6 985, M7 99 (4.15%). Wire
      length 1,753,874 um, 59,666 nets.
   2. Overflowing global-route cells by 25 um window (lower-left x, y um):
      x 425 at y 75 to 175: 810, 642, 562, 495, 152; x 400 at y 75 and
      175: 70, 56; x 325 at y 75: 186. So 2,661 of the 2,973 listed cells
      lie at x 425-450 um, the mouth where the column buses meet the last
      slice column and turn into the east end; 186 lie at x 325-350 um,
      y 75-100 um, where the channel between slices 2 and 3 meets the
      spine. README 5.7 of 04156d3 and the floorplan comment say "all" at
      the mouth.
   3. At first placement (record 001: no regions, the east-end units in
      mid-spine, a 68 um east end) the mouth's 8 um window read 47.8% mean
      on the placement's global route.

5. Decided: spine 100 um (11% more horizontal tracks at the mouth; the
   outline stays within 1.8-2.2 : 1); a 20 um gap between the last slice
   column and the east end, so that the buses enter the east end along its
   whole west side (not a channel between slices: the requirements, 7
   limit those to 12 um).
6. Changed after: commit b1be2b2 (``top_spine`` 100, ``top_east_gap`` 20);
   outline 500.688 x 267.840 um (1.87:1). Pass A: no overflow at 3_place
   and 5_route, the mouth's 8 um window at 81.0% mean and 100% most
   (record 017); the plan's 60% is not met.
