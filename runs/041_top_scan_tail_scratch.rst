041 Top chains ending on their nearest flop (scratch run)
=========================================================

1. Date and commit: 2026-12-23 20:25-20:51, commit ba56510 with an
   uncommitted change to the scan stitching; the release build's top
   1_synth and 2_floorplan and its slice views (commit df85e2a, record 042).
2. Configuration: ``ssu_top``, stages 3_place to 5_route run by hand (make's
   environment), THREADS 8, func SDC, SS and FF.
3. Change under test: after stitching, each chain's flop nearest its
   ``scan_out`` port moved to the chain's end (the top only). Cause
   looked at: in the release build's 3_place six of the eight top chains
   lie in the east end (x 437-491 um), strips 5-14 um wide and 265 um tall,
   and end 512-540 um from their west-edge ports, where their nearest flops
   are 443-478 um away (an odb reading of the chain file); the release's
   5_route read ``scan_out[38]`` (from ``u_merge_plan.rec_e_q[249]_reg``)
   at -61.5 ps and ``scan_out[33]`` at -23.2 ps after its repair.
4. Seen (``5_route.log``, ``5_route.grt_repaired.setup_paths.rpt``): 3_place
   -60.0 ps, 4_cts -6.6 ps (release: -7.0 ps); global route -160.7 ps
   before repair and -53.8 ps / -6,023 ps TNS after (release: -111.5 ps,
   then -61.5 ps / -119.6 ps). The worst paths after repair:
   ``g_addr_q[0]`` landing flop to ``u_merge_plan.hit0_reg`` -53.8 ps,
   ``col_data[180]_reg`` to ``scan_out[37]`` -45.1 ps (that chain's nearest
   flop, 469 um from the port), ``u_slice_7`` to ``scan_out[31]`` -43.7 ps,
   ``g_addr_q[0].u_addr_q.rst_ni_reg`` to ``u_slice_4`` -42.8 ps.
5. Decided: stopped before the detailed route (not converging: TNS 50
   times the release's). The nearest flop of an east-end chain is still in
   the east end, so the change moves a tail by 60-70 um at most; a chain
   order that brings the tails of the east end's chains back to the spine,
   or pins for those chains nearer the east end, is the next step (README,
   section 5). Not landed.
6. Changed after: none.
