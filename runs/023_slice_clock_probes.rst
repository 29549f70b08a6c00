023 Slice clock tree probes (scratch)
=====================================

1. Date and commit: 2026-12-23 03:47-03:53, before commit 7f21fba, which
   holds the setting chosen. RTL of 10564a1; pass A's slice 3_place.odb
   (die 100.656 x 77.760 um).
2. Configuration: ``ssu_slice``, 4_cts's tree alone (no repair), THREADS 2,
   SS, placement parasitics, the SDC's BUFx2 driver on ``clk``.
3. Command: a scratch script that sources the flow library and
   ``flow/ssu_slice/clock.tcl``, overrides its settings, builds the tree,
   legalises and reports the clock sinks (``ssu_report_clock_sinks``).
4. Seen (``reports/cts/ssu_slice_probe_variants.txt``): the builder's
   setting of pass A (ICGx1, BUFx12 root, BUFx4-BUFx12) reads 515.4 ps of
   mean latency and 28.5 ps of skew; the root ICG upsized to ICGx4, 461.4 ps;
   clusters of 30 sinks within 60 um, 458.4 ps; BUFx16f at the root and
   BUFx8-BUFx16f below, 428.8 ps and 38.1 ps of skew; 40 sinks within 80 um,
   464.5 ps and 91.5 ps; buffer distances and ``-balance_levels`` changed
   nothing. On pass A's routed slice (7_eco, SS) the 415 ps at
   ``u_pack.fa_q[8]_reg/CLK`` split as 60 ps of the port's driver model, two
   buffers before the gate (92 ps), the ICGx1 (49 ps at 86 ps of slew) and
   five levels below it (214 ps).
5. Decided: ICGx4 for gates with more than 8 loads, BUFx16f root, BUFx8 to
   BUFx16f, clusters of 30 within 60 um (variant v7).
6. Changed after: commit 7f21fba; the slice rebuilt with it (record 025).
