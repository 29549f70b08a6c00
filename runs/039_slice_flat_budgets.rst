039 Slice budgets for the flat reading (scratch runs)
=====================================================

1. Date and commit: 2026-12-23 17:27-18:28, on pass C's flow (commit
   78bedd1) with the changes that commit df85e2a then holds; the build
   folder was empty at the start (every stage from 1_synth).
2. Configuration: ``ssu_slice``, THREADS 8, func SDC with ``scan_en`` free
   (the flow), SS and FF loaded; three runs, each stopped or ended as below.
3. Commands: ``make slice-final THREADS=8`` (runs a, b, c), and a session
   that loads ``4_cts.odb`` with placement parasitics and reports the
   ``scan_out`` paths (run c).
4. Seen (``build/ssu_slice/logs/5_route.log``, ``4_cts.setup_paths.rpt``,
   ``7_eco.summary.txt``):

   a. Extra hold margin (30 ps) on every input port but ``clk`` and
      ``scan_en`` (194 ports): at global route the setup repair stopped at
      -12.4 ps and the stage read -27.6 ps / -1,558 ps TNS before repair
      (``ctl_desc_vl[7]`` to ``u_ctl.q_vl[7]_reg``; 4_cts -9.8 ps on
      ``ctl_desc_stride[8]``): the ``ctl_*`` ports have 315 ps inside the
      slice, and the hold buffers sit on their setup paths. Stopped in the
      detailed route.
   b. The margin on the 69 lane inputs only, ``scan_out`` at 980 ps: at
      4_cts the worst ``scan_out`` path (``sub_data[3]_reg`` to
      ``scan_out[3]``) had +41.3 ps, its arc 210 ps from the flop's clock
      (SDFHx1 clock-to-QN 123.3 ps, BUFx4 port buffer 85.0 ps), so the
      repair (20 ps margin) left it as it was. Stopped in the detailed
      route.
   c. The lane margin and ``scan_out`` at 1,040 ps: at 4_cts the worst
      ``scan_out`` path (``sub_data[93]_reg``, the pass C flat miss's
      flop) +20.0 ps, its arc 158 ps (clock-to-QN 90.5 ps, an SLVT BUFx4f
      port buffer 35.0 ps). 4_cts setup +2.3 ps, hold +46.5 / +17.3 ps;
      global route -12.5 ps / -288.5 ps after repair (pass B -5.7 /
      -65.6 ps; the worst paths ``ctl_desc_valid`` to ``q_base`` flops
      and ``sub_data[345]``, as in pass B); 6_final -11.4 ps; 7_eco: 139
      Vt swaps, none left on the 50 worst paths, setup +1.7 ps (pass B
      +4.6 ps), hold +19.6 / +6.5 ps (SS / FF; pass B +29.0 / +10.8 ps),
      0 router markers, 25,772 cells, 58.0% routed, SLVT 2.1%.

5. Decided: commit df85e2a with c's settings; the release run builds it
   from a clean checkout. The 7_eco hold at FF fell from 11.3 ps (6_final)
   to 6.5 ps with the Vt swaps of capture flops (a faster flop launches
   sooner on its chain's next SI pin); the ECO repairs hold only below
   0 ps, so this stands.
6. Changed after: none.

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_slice/clock.tcl``, lane input hold margin: The own checks'
      flat reading of the top put ``lane_data[262]`` to
      ``u_slice_4/stg_wdata[6]_reg`` at -13.2 ps of hold in shift mode at
      FF, 31 ps under the slice's own 18 ps (record 037, ``hold_shift_FF``):
      flat, the input delay counts from a top register's clock pin with no
      reconvergence credit on the 200 ps of trunk that it shares with the
      slice's clock, and the slice's own clock path carries the late derate.
      Sign-off at the top read the same path at +39.7 ps (record 036). With
      the margin on every input, the ``ctl_*`` ports (315 ps inside) fell to
      -27.6 ps of setup at global route (scratch run on the parent of the
      commit that set the margin).

   b. ``constraints/README.md``, section 3, scan_out budget: Own checks,
      record 037: -15.8 ps on the path from ``u_slice_7``'s pin to
      ``scan_out[28]`` with the 900 ps split, where the slice's arc was 245
      ps from its flop's clock, 145 ps of it an SDFHx1's clock-to-QN. At 980
      ps the slice's repair left that arc untouched (+41 ps at 4_cts,
      scratch run).
