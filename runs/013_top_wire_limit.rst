013 Top: unbuffered scan wires to the far slices
================================================

1. Date and commit: a scratch run made between commits 7170fc2 and
   b1be2b2; recorded 2026-12-22 22:34 (commit b1be2b2, flow comment and
   commit message). Flow of b1be2b2 with the 100 um spine, RTL of 10564a1,
   THREADS 8. It may be the run of record 012; the comments do not say.
   No report kept (the comment names that run's ``3_place.setup_paths.rpt``).
2. Configuration: ``ssu_top``, stage 3_place; func, SS; placement
   parasitics.
3. Command: stage 3_place of the top (``make top``); the command line is
   not recorded.
4. Seen (comment of ``flow/ssu_top/eco.tcl``, ``top_max_wire_um``): the
   slices' timing views give their input pins no slew limit, so
   ``repair_design`` left the ``scan_in`` ports' wires to the far slices
   unbuffered: 430 um, 1,502 ps of slew at ``u_slice_7/scan_in[1]``, setup
   -166.3 ps.
5. Decided: ``repair_design -max_wire_length 150`` (um) at the top's
   placement repair.
6. Changed after: commit b1be2b2. Pass A's 3_place: ``scan_in[29]`` to
   ``u_slice_7/scan_in[1]`` through three wire buffers, 145.6 ps of slew,
   +19.2 ps (``build/ssu_top/reports/3_place.setup_paths.rpt``); the repair
   added 566 buffers on 279 nets, and the resizer warns "max wire length
   less than 178u increases wire delays" (RSZ-0065,
   ``build/ssu_top/logs/3_place.log``, line 456). In func mode the
   ``scan_in`` to SI paths still reach the worst flat setup path (record
   019).
