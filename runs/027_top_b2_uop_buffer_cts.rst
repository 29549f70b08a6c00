027 Top with the micro-op buffer, to 4_cts (side build)
======================================================

1. Date and commit: 2026-12-23 06:00-06:20; RTL of commit 6529632 (the
   micro-op buffer) in the working tree before that commit; flow of
   7f21fba; the slice of record 025 (its views copied).
2. Configuration: ``ssu_top``, 1_synth to 4_cts in a side build folder
   (``/var/cache/ssu_build_b2``, not the project's build), THREADS 4; func,
   SS and FF, placement parasitics after the tree.
3. Command: ``make B=/var/cache/ssu_build_b2 THREADS=4 -o <the slice's four
   view files> -o <their stamp> top-cts`` (the copied slice taken as built).
4. Seen (``reports/cts/ssu_top_b2_4_cts.summary.txt``,
   ``ssu_top_b2_4_cts.uop_path.txt``; pass B's own 4_cts of the RTL before
   the buffer for comparison, ``ssu_top_4_cts.summary.txt``,
   ``ssu_top_4_cts.uop_path.txt``):

   ===========================  ================  ===================
   figure (SS, 4_cts)           pass B (no buffer) with the buffer
   ===========================  ================  ===================
   setup WNS                    -39.0 ps          -15.3 ps
   ``uop_valid`` to             -38.8 ps          +10.8 ps
   ``uop_ready_reg``
   worst path                   ``land_q`` to     ``land_q`` to
                                ``hit0``          ``hit0``
   hold WNS SS / FF             +7.2 / +5.0 ps    +9.9 / +5.0 ps
   cells; flops                 55,155; 6,142     56,380; 6,260
   balance target; delay bufs   813.8 ps; 140     821.1 ps; 139
   ===========================  ================  ===================

5. Decided: the buffer takes the micro-op port off the worst paths at the
   clock stage; the open-line compare (``g_addr_q`` landing flops to
   ``u_merge_plan.hit0_reg``) is the worst path with and without it.
6. Changed after: the side build stops at 4_cts; the project's top is not
   rebuilt with the buffer in this pass (README, status).
