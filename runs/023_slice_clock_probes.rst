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

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_slice/clock.tcl``, tree buffers: With BUFx12 at the root
      and BUFx4-BUFx12 below, the mean arrival at the flops was 461 ps at SS
      on placement parasitics (ICGx4, clusters of 20); with these (BUFx16f
      at the root, BUFx8 to BUFx16f below), 429 ps (scratch 4_cts probes on
      pass A's 3_place).

   b. ``flow/ssu_slice/clock.tcl``, leaf clusters: The builder's defaults
      gave leaves of about 10 flops and five buffer levels below the root
      gate (pass A routed slice, SS: 415 ps at ``u_pack.fa_q[8]_reg/CLK``,
      215 ps of it in the levels below the gate). Larger clusters moved the
      mean by 3 ps, and 40 flops within 80 um tripled the skew (91 ps), in
      the same probes.

   c. ``flow/ssu_slice/clock.tcl``, gate upsizing: The RTL's ICGx1 drove the
      root buffer at 86 ps of slew and 49 ps of delay, and its load buffer
      took 51 ps more (same path); ICGx4 took the mean arrival from 515 to
      461 ps in the probes.

   d. ``flow/ssu_top/clock.tcl``, subtree builder: As the slice: 429 ps of
      mean latency there against 515 ps with the stock builder.
