run,id,date,recorded_in,flow_commit,rtl_commit,level,stage,threads,parasitics,setup_wns_ps,setup_tns_ps,hold_wns_ss_ps,hold_wns_ff_ps,grt_overflow,drc,die_um2,util_pct,cells,result,source,record
001,a,2026-12-22 04:01,3584b3a,3584b3a,81c7646,ssu_slice,3_place,4,placement,20.5,0,59.1,-,0,-,7827.0,53.9,24469,placed; setup met,3584b3a:reports/place/ssu_slice_summary.txt,001_first_placement.rst
001,b,2026-12-22 04:01,3584b3a,3584b3a,81c7646,ssu_top,3_place,4,placement,26.8,0,59.4,-,0,-,131025.8,53.1,40610,placed; setup met; east-end units in mid-spine,3584b3a:reports/place/ssu_top_summary.txt; ssu_top_congestion.txt,001_first_placement.rst
001,c,2026-12-22 04:01,3584b3a,3584b3a,81c7646,both,signoff --early,-,-,-,-,-,-,-,-,-,-,-,"SIGNOFF PARTIAL; lock, sdc, constrained, exceptions pass",README 3.4 of 3584b3a,001_first_placement.rst
001,d,2026-12-22 04:01,3584b3a,~3584b3a,81c7646,ssu_slice,3_place,4,placement,-,-,-,-,-,-,-,-,-,"ABC's default -D script: 35-level carry chain, 1,200 ps of cell delay",flow/lib/synth.tcl comment of 3584b3a,001_first_placement.rst
001,e,2026-12-22 04:01,3584b3a,~3584b3a,81c7646,ssu_slice,3_place,4,placement,-,-,-,-,-,-,-,-,-,SLVT pass after an RVT/LVT pass: 0 SLVT cells,flow/ssu_slice/eco.tcl comment of 3584b3a,001_first_placement.rst
001,f,2026-12-22 04:01,3584b3a,~3584b3a,81c7646,ssu_top,2_floorplan,4,-,-,-,-,-,-,-,-,-,-,M9 gaps up to 2.0 um: pdngen kept every other strap,flow/ssu_top/floorplan.tcl comment of 3584b3a,001_first_placement.rst
002,a,2026-12-22 04:05,1bcdffc,3584b3a,81c7646,ssu_top,1_synth,-,-,-,-,-,-,-,-,-,-,34647,MERGE_PORTS = 2,reports/synth/ssu_top_mp2.txt,002_merge_ports_synthesis.rst
002,b,2026-12-22 04:05,1bcdffc,3584b3a,81c7646,ssu_top,1_synth,-,-,-,-,-,-,-,-,-,-,34490,MERGE_PORTS = 3,reports/synth/ssu_top_mp3.txt,002_merge_ports_synthesis.rst
002,c,2026-12-22 04:05,1bcdffc,3584b3a,81c7646,ssu_top,1_synth,-,-,-,-,-,-,-,-,-,-,34865,MERGE_PORTS = 4; chosen,reports/synth/ssu_top_mp4.txt,002_merge_ports_synthesis.rst
003,a,2026-12-22 05:26,4a996a8,-,10564a1,ssu_slice,"signoff --only design,bench,coverage,mutants",-j 4,-,-,-,-,-,-,-,-,-,-,SIGNOFF PARTIAL; mutants 23 of 30 (bar 26) open,README 3.2 of 4a996a8,003_function_signoff.rst
003,b,2026-12-22 05:26,4a996a8,-,10564a1,ssu_top,"signoff --only design,bench,coverage,mutants",-j 4,-,-,-,-,-,-,-,-,-,-,SIGNOFF PARTIAL; mutants 26 of 30 pass,README 3.2 of 4a996a8,003_function_signoff.rst
004,a,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,3_place,4,placement,-,-,-,-,-,-,-,-,-,68 um east-end region: cells packed into its first 25-30 um,flow/ssu_top/floorplan.tcl comments of caa20a8,004_top_placement_scratch.rst
004,b,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,3_place,4,placement,-,-,-,-,-,-,-,-,-,"160 um east-end region: DPL-0036, 36,717 buffers not legalised",flow/ssu_top/floorplan.tcl comments of caa20a8,004_top_placement_scratch.rst
004,c,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,3_place,4,placement,-581.7,-,-,-,-,-,-,-,-,east-end flops alone in the region: logic along the spine,flow/ssu_top/floorplan.tcl comments of caa20a8,004_top_placement_scratch.rst
004,d,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,3_place,4,placement,-62.3,-,-,-,-,-,-,-,-,shared cones in the east end: uop_valid to uop_ready_reg crosses the spine twice,flow/ssu_top/floorplan.tcl comments of caa20a8,004_top_placement_scratch.rst
004,e,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,3_place,4,placement,-,-,-,-,-,-,-,-,-,regions kept: no first legalisation in 17 minutes,flow/ssu_top/floorplan.tcl comments of caa20a8,004_top_placement_scratch.rst
004,f,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,3_place,4,placement,-,-,-,-,-,-,-,-,-,chain end 430 um from scan_out[36],flow/lib/scan.tcl comment of caa20a8,004_top_placement_scratch.rst
005,a,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,4_cts,4,placement,-,-,-,-,-,-,-,-,-,"root mux left to the placer: 395 ps slew at the clk driver, latency 1,275 ps",flow/ssu_top/floorplan.tcl comments of caa20a8,005_top_clock_root_scratch.rst
005,b,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,4_cts,4,placement,-,-,-,-,-,-,-,-,-,AO22x2 mux alone on the root net: 345 ps slew,flow/ssu_top/floorplan.tcl comments of caa20a8,005_top_clock_root_scratch.rst
005,c,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,4_cts,4,placement,-,-,-,-110.8,-,-,-,-,-,datapath gate and enable flop in the east-end region (hold TNS at FF -11.4 ns),flow/ssu_top/floorplan.tcl comments of caa20a8,005_top_clock_root_scratch.rst
005,d,2026-12-22 07:30,caa20a8,~caa20a8,81c7646,ssu_top,4_cts,4,placement,-,-,-,-31.0,-,-,-,-,-,datapath gate and enable flop free (hold TNS at FF -0.1 ns),flow/ssu_top/floorplan.tcl comments of caa20a8,005_top_clock_root_scratch.rst
006,a,2026-12-22 07:30,caa20a8,~caa20a8,-,ssu_slice,4_cts,4,placement,-,-,-,-,-,-,-,-,-,SRAMs on a macro tree: rclk 625 ps against 437-583 ps at the flops,flow/ssu_slice/clock.tcl comment of caa20a8,006_slice_first_clock_route.rst
006,b,2026-12-22 07:30,caa20a8,~caa20a8,-,ssu_slice,4_cts,4,placement,-,-,-,-,-,-,-,-,-,SRAM clock buffer BUFx8: 81 ps of skew,flow/ssu_slice/clock.tcl comment of caa20a8,006_slice_first_clock_route.rst
006,c,2026-12-22 07:30,caa20a8,~caa20a8,-,ssu_slice,5_route,4,grt,-,-,-,6.1,-,-,-,-,-,hold repaired to a 10 ps margin,flow/ssu_slice/clock.tcl comment of caa20a8,006_slice_first_clock_route.rst
006,d,2026-12-22 07:30,caa20a8,~caa20a8,-,ssu_slice,6_final,4,rcx,-,-,-,-1.4,-,-,-,-,-,hold repaired to a 10 ps margin,flow/ssu_slice/clock.tcl comment of caa20a8,006_slice_first_clock_route.rst
006,e,2026-12-22 07:30,caa20a8,~caa20a8,-,ssu_slice,signoff,-,signoff,-,-,-,-0.12,-,-,-,-,-,hold miss at scan_in[3] to u_ctl.lv_q_reg/SI; SRAM pins on leaf nets: 87 ps slew at TT,"flow/ssu_slice/clock.tcl, flow/lib/clock.tcl comments of caa20a8",006_slice_first_clock_route.rst
006,f,2026-12-22 07:30,caa20a8,~caa20a8,-,ssu_slice,6_final,4,-,-,-,-,-,-,-,-,-,-,RVT fillers only: DPL-0050,flow/stages/final.tcl comment of caa20a8,006_slice_first_clock_route.rst
007,a,2026-12-22 07:38,0598f1f,caa20a8,10564a1,ssu_slice,5_route,4,grt,0.6,0,39.9,15.8,0,0,7827.0,56.5,25850,routed; 0 router markers,caa20a8:reports/route/ssu_slice_5_route.summary.txt,007_slice_first_signoff.rst
007,b,2026-12-22 07:38,0598f1f,caa20a8,10564a1,ssu_slice,6_final,4,rcx,-19.7,-,-,-,-,-,-,-,-,setup miss on the flow extraction,flow/stages/eco.tcl comment of 7170fc2,007_slice_first_signoff.rst
007,c,2026-12-22 07:38,0598f1f,caa20a8,10564a1,ssu_slice,signoff,-j 8,signoff,-17.9,-,33.2,9.6,-,0,7827.0,56.5,25850,"SIGNOFF OPEN, 25 pass; open: setup (2 rows), mutants",0598f1f:runs/signoff.csv; README 3.5 of 04156d3,007_slice_first_signoff.rst
008,a,2026-12-22 18:53,7170fc2,caa20a8,10564a1,ssu_slice,eco (before 7_eco),4,rcx,-,-,-,-,-,-,-,-,-,crash: signal 11 in grt::GlobalRouter::getPinGridPositions (rebuffering),7170fc2:flow/stages/eco.tcl; logs lost,008_eco_resizer_crash.rst
008,b,2026-12-22 18:53,7170fc2,caa20a8,10564a1,ssu_slice,eco (before 7_eco),4,rcx,-,-,-,-,-,-,-,-,-,"global_route -start_incremental: GRT-0304, then RSZ-0074",7170fc2:flow/stages/eco.tcl; logs lost,008_eco_resizer_crash.rst
008,c,2026-12-22 18:53,7170fc2,7170fc2,10564a1,ssu_slice,7_eco,8,rcx,-,-,-,-,-,-,-,-,-,crash: signal 11 in grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster,commit message of 7170fc2; logs lost,008_eco_resizer_crash.rst
008,d,2026-12-22 22:34,b1be2b2,~b1be2b2,10564a1,ssu_slice,7_eco,8,rcx,-,-,-,-,-,-,-,-,-,after a fresh global route: RSZ-0074,b1be2b2:flow/stages/eco.tcl; logs lost,008_eco_resizer_crash.rst
009,a,2026-12-22 18:53,7170fc2,7170fc2,10564a1,ssu_slice,6_final,8,rcx,-3.6,-3.6,32.0,9.4,-,0,7827.0,56.5,25853,THREADS 8 chosen as default,7170fc2:reports/route/ssu_slice_6_final_8threads.summary.txt,009_slice_eight_threads.rst
010,a,2026-12-22 18:53,7170fc2,7170fc2 (no centring),10564a1,ssu_top,4_cts,-,placement,-209.7,-3829.8,9.7,-39.3,-,-,125879.3,56.4,54896,"datapath gate in the east end: mean latency 1,176 ps",reports/cts/ssu_top_4_cts_gate_free.summary.txt,010_top_cts_gate_centred.rst
010,b,2026-12-22 18:53,7170fc2,7170fc2,10564a1,ssu_top,4_cts,-,placement,-157.8,-2597.1,8.0,4.9,-,-,125879.3,56.3,52173,datapath gate centred: mean latency 840 ps; chosen,reports/cts/ssu_top_4_cts_gate_centred.summary.txt,010_top_cts_gate_centred.rst
011,a,2026-12-22 18:53,7170fc2,7170fc2 (no centring),10564a1,ssu_top,global route probe on 4_cts,-,-,-,-,-,-,8087,-,125879.3,56.4,54896,"overflow at the east mouth (90 um spine, 8 um gap); spine 100 um and gap 20 um chosen",reports/route/ssu_top_grt_probe_4_cts_gate_free.congestion.txt,011_top_grt_probe_90um_spine.rst
012,a,2026-12-22 22:34,b1be2b2,~b1be2b2,10564a1,ssu_top,3_place,8,placement,-,-,-,-,-,-,-,-,-,"one TIELO on 24 outputs: 500 um, 1,552 ps slew",flow/ssu_top/floorplan.tcl comment of b1be2b2,012_top_tie_fanout.rst
013,a,2026-12-22 22:34,b1be2b2,~b1be2b2,10564a1,ssu_top,3_place,8,placement,-166.3,-,-,-,-,-,-,-,-,"scan_in wire to u_slice_7 unbuffered: 430 um, 1,502 ps slew",flow/ssu_top/eco.tcl comment of b1be2b2,013_top_wire_limit.rst
014,a,2026-12-22 22:34,b1be2b2,~b1be2b2,10564a1,ssu_slice,7_eco,8,rcx,-,-,-,-,-,-,-,-,-,41 hold buffers: DRT-1231 at sub_data[75]_reg/SE,flow/stages/eco.tcl comments of b1be2b2,014_slice_eco_hold_scratch.rst
014,b,2026-12-22 22:34,b1be2b2,~b1be2b2,10564a1,ssu_slice,7_eco,8,rcx,-,-,-,-,-,-,-,-,-,all cells locked after repair: 36 overlaps,flow/stages/eco.tcl comments of b1be2b2,014_slice_eco_hold_scratch.rst
015,a,2026-12-22 23:07,8958c91,0e8aa8e,10564a1,ssu_slice,3_place,8,placement,19.0,0,59.1,-,0,-,7827.0,54.2,24523,placed,reports/place/ssu_slice_summary.txt,015_pass_a_slice_flow.rst
015,b,2026-12-22 23:07,8958c91,0e8aa8e,10564a1,ssu_slice,5_route,8,grt,-0.6,-0.9,40.0,13.6,0,0,7827.0,56.5,25853,routed,reports/route/ssu_slice_5_route.summary.txt,015_pass_a_slice_flow.rst
015,c,2026-12-22 23:07,8958c91,0e8aa8e,10564a1,ssu_slice,6_final,8,rcx,-3.6,-3.6,32.0,9.4,-,0,7827.0,56.5,25853,final,reports/route/ssu_slice_7_eco.summary.txt (before_*),015_pass_a_slice_flow.rst
015,d,2026-12-22 23:07,8958c91,0e8aa8e,10564a1,ssu_slice,7_eco,8,rcx,3.0,0,34.1,10.2,-,0,7827.0,56.5,25853,"8 Vt swaps, no new cell",reports/route/ssu_slice_7_eco.summary.txt; ssu_slice_7_eco.swaps.txt,015_pass_a_slice_flow.rst
016,a,2026-12-22 23:07,8958c91,0e8aa8e,10564a1,ssu_slice,signoff,-j 6,signoff,3.1,0,34.0,10.1,-,0,7827.0,56.46,25853,"SIGNOFF OPEN, 26 pass; open: mutants",reports/signoff/ssu_slice_whole.txt; ssu_slice_items.txt; runs/signoff.csv,016_pass_a_slice_signoff.rst
017,a,2026-12-23 00:24,1806af4,0e8aa8e,10564a1,ssu_top,3_place,8,placement,13.2,0,58.6,-,0,-,134104.3,52.7,50271,placed; east mouth 81.0% mean,reports/place/ssu_top_summary.txt; ssu_top_congestion.txt,017_pass_a_top_flow.rst
017,b,2026-12-23 00:24,1806af4,0e8aa8e,10564a1,ssu_top,4_cts,8,placement,-120.8,-10674.5,11.1,5.0,-,-,134104.3,52.9,53071,clock tree built,reports/cts/ssu_top_4_cts.summary.txt,017_pass_a_top_flow.rst
017,c,2026-12-23 00:24,1806af4,0e8aa8e,10564a1,ssu_top,5_route,8,grt,-194.3,-19370.2,-26.7,-53.5,0,0,134104.3,53.0,54784,routed,reports/route/ssu_top_5_route.summary.txt,017_pass_a_top_flow.rst
017,d,2026-12-23 00:24,1806af4,0e8aa8e,10564a1,ssu_top,6_final,8,rcx,-178.4,-19917.6,-16.7,-42.6,-,0,134104.3,53.0,54784,final,reports/route/ssu_top_6_final.summary.txt,017_pass_a_top_flow.rst
017,e,2026-12-23 00:24,1806af4,0e8aa8e,10564a1,ssu_top,7_eco,8,rcx,-167.9,-19665.5,22.7,-5.1,0,0 (router log; report missing),134104.3,53.1,54956,"138 Vt swaps, 172 new cells, RSZ-0064",reports/route/ssu_top_7_eco.summary.txt; ssu_top_7_eco.swaps.txt,017_pass_a_top_flow.rst
018,a,2026-12-23 01:41,db35a51,0e8aa8e,10564a1,ssu_top,7_eco,8,-,-,-,-,-,-,report missing,-,-,-,DRC report written to a file named $drc; markers read as 0,0e8aa8e:flow/stages/eco.tcl; build/ssu_top/logs/7_eco.detailed_route_1.log,018_pass_a_eco_drc_report.rst
019,a,2026-12-23 01:22,3070361,0e8aa8e,10564a1,both,checks,4,rcx,-135.0,-12163.0,-26.5,-25.4,-,-,-,-,-,"checks status 1: flat setup and hold, skew 358.8 ps, slice utilisation 52.41% miss; power, IR, SLVT, channels, outline, scan met","reports/timing, power, ir, figures, scan",019_pass_a_own_checks.rst
020,a,2026-12-23 01:41,db35a51,0e8aa8e,10564a1,ssu_top,signoff,-j 8,signoff,-171.4,-20140,22.7,-5.1,-,0,134104.3,53.06,54956,"SIGNOFF FAIL, 25 pass; failed: structure, slack, clocks, electrical",build/signoff/ssu_top/report.json; runs/signoff.csv,020_pass_a_top_signoff.rst
021,a,2026-12-23 00:40,9ffacd6,0e8aa8e,10564a1,ssu_top,signoff --only structure,-,-,-,-,-,-,-,-,-,-,-,SIGNOFF PARTIAL; structure passes with the [[allow]] entries,build/signoff/top_structure/report.json,021_top_structure_only.rst
022,a,2026-12-23 02:55,df9572f,0e8aa8e,10564a1,ssu_top,signoff,-j 8,signoff,-171.4,-20140,22.7,-5.1,-,0,134104.3,53.06,54956,"SIGNOFF OPEN, 27 pass; open: slack, clocks, electrical",reports/signoff/ssu_top_whole.txt,022_pass_a_top_signoff_rerun.rst
023,a,2026-12-23 04:54,7f21fba,~7f21fba,10564a1,ssu_slice,4_cts (tree only),2,placement,-,-,-,-,-,-,7827.0,-,-,"mean latency 515.4 ps stock, 428.8 ps chosen (v7)",reports/cts/ssu_slice_probe_variants.txt,023_slice_clock_probes.rst
024,a,2026-12-23 04:54,7f21fba,~7f21fba,10564a1,ssu_top,4_cts (tree only),4,placement,-,-,-,-,-,-,134104.3,-,-,"s4: top groups 790-843 ps, slices' flops about 780-847 ps at placement",reports/cts/ssu_top_probe_s4.balance.txt,024_top_clock_probes.rst
025,a,2026-12-23 06:05,d515de4,7f21fba,10564a1,ssu_slice,7_eco,8,rcx,4.6,0,29.0,10.8,0,0,7594.1,57.8,25586,"54.0% at floorplan; 56 Vt swaps, 1 slew swap",reports/route/ssu_slice_7_eco.summary.txt,025_pass_b_slice.rst
026,a,2026-12-23 08:20,-,7f21fba,10564a1,ssu_top,7_eco,8,rcx,-58.7,-6056.8,22.9,3.3,0,182,131299.2,52.8,55642,"178 Vt swaps, 35 hold cells; 182 router markers at the south slices' pin edge",reports/route/ssu_top_7_eco.summary.txt; ssu_top_7_eco.drc_summary.txt,026_pass_b_top_flow.rst
027,a,2026-12-23 06:40,3a300a4,7f21fba,6529632,ssu_top,4_cts,4,placement,-15.3,-,9.9,5.0,-,-,-,-,56380,"side build with the micro-op buffer: uop_valid to uop_ready_reg +10.8 ps",reports/cts/ssu_top_b2_4_cts.summary.txt,027_top_b2_uop_buffer_cts.rst
028,a,2026-12-23 06:20,416c988,7f21fba,10564a1,ssu_slice,signoff,-j 6,signoff,4.6,0,29.0,10.8,-,0,7594.1,57.8,25586,"SIGNOFF PASS, 28 pass",reports/signoff/ssu_slice_whole.txt; runs/signoff.csv,028_pass_b_slice_signoff.rst
030,a,2026-12-23 08:45,-,7f21fba,10564a1,both,checks,4,rcx,-58.9,-6197.2,23.0,-7.5,-,-,-,-,-,"checks status 1: flat setup SS and hold FF miss; skew 79.3 / 82.9 ps, idle 4.68%, IR 2.599% at 1.25x met","reports/timing, power, ir, figures, scan",030_pass_b_own_checks.rst
029,a,2026-12-23 09:10,-,7f21fba,10564a1,ssu_top,signoff,-j 8,signoff,-53.1,-5457,20.0,1.9,-,27,131301.2,52.8,55642,"SIGNOFF FAIL, 22 pass; failed: crossings, routing, drc, lvs, slack, electrical (stale row); open: clocks",reports/signoff/ssu_top_whole.txt; runs/signoff.csv,029_pass_b_top_signoff.rst
031,a,2026-12-23 12:10,0d3c2fa,0d26a30,6529632,ssu_top,7_eco,8,rcx,-3.1,-3.1,52.0,10.7,0,0,131299.2,53.0,59786,"grid halo 1.0 um; 26 clock buffers split; 102 Vt swaps; 0 router markers",reports/route (replaced by 035's); 031_pass_c_top_flow.rst,031_pass_c_top_flow.rst
032,a,2026-12-23 11:57,d28ffed,7f21fba,10564a1,ssu_slice,signoff,-j 6,signoff,4.6,0,29.0,10.8,-,0,7594.1,57.8,25586,"SIGNOFF PASS, 28 pass, at 448e061",reports/signoff/ssu_slice_whole.txt,032_pass_c_slice_signoff.rst
033,a,2026-12-23 13:12,0d3c2fa,0d26a30,6529632,ssu_top,signoff,-j 8,signoff,-2.5,-2.5,-,10.7,-,0,131300,53.0,59786,"SIGNOFF FAIL, 27 pass; failed ir (VSS 3.67%), slack (scan_out[27])",reports/signoff/ssu_top_whole_c1.txt,033_pass_c_top_signoff_first.rst
034,a,2026-12-23 12:55,0d3c2fa,0d26a30,6529632,both,checks,4,rcx,-25.7,-,33.9,-23.9,-,-,-,-,-,"status 1: VSS 4.624% top's own cells at 1.25x; flat setup and shift FF hold miss",build (replaced by 037's),034_pass_c_own_checks_first.rst
035,a,2026-12-23 14:18,0d3c2fa,d985e06,6529632,ssu_top,7_eco,8,rcx,14.2,0,46.3,13.1,0,0,131299.2,53.0,59753,"grid halo 0.5 um, ECO margin 20 ps; 168 Vt swaps",reports/route/ssu_top_7_eco.summary.txt,035_pass_c_top_flow_second.rst
036,a,2026-12-23 15:43,e05b231,d985e06,6529632,ssu_top,signoff,-j 8,signoff,14.6,0,-,13.1,-,0,131300,53.0,59753,"SIGNOFF PASS, 29 pass",reports/signoff/ssu_top_whole.txt; runs/signoff.csv,036_pass_c_top_signoff.rst
037,a,2026-12-23 15:22,e05b231,d985e06,6529632,both,checks,4,rcx,-15.8,-,33.9,10.7,-,-,-,-,-,"status 1: flat setup -15.8 ps (scan_out[28]), shift FF hold -13.2 ps; IR 2.599/1.981%, skew 93.2 ps, idle 5.12%","reports/timing, ir, power, figures, scan",037_pass_c_own_checks.rst
038,a,2026-12-23 15:55,-,7f21fba,10564a1,ssu_slice,signoff,-j 6,signoff,4.6,0,29.0,10.8,-,0,7594.1,57.8,25586,"SIGNOFF PASS, 28 pass, at e05b231",reports/signoff/ssu_slice_whole.txt; runs/signoff.csv,038_pass_c_slice_signoff_final.rst
039,a,2026-12-23 19:20,ba56510,~df85e2a,df85e2a,ssu_slice,5_route (grt),8,grt,-27.6,-1558.1,-,-,none,-,7594.1,-,-,"30 ps hold margin on every input: ctl_* setup -12.4 ps after repair; stopped",build (replaced),039_slice_flat_budgets.rst
039,b,2026-12-23 19:20,ba56510,~df85e2a,df85e2a,ssu_slice,4_cts,8,placement,-,-,-,-,-,-,7594.1,-,-,"scan_out at 980 ps: +41.3 ps, arc untouched (210 ps); stopped",build (replaced),039_slice_flat_budgets.rst
039,c,2026-12-23 19:20,ba56510,df85e2a,df85e2a,ssu_slice,7_eco,8,rcx,1.7,0,19.6,6.5,none,0,7594.1,58.0,25772,"scan_out at 1,040 ps, lane hold margin 30 ps; 139 Vt swaps",build (release build is the same),039_slice_flat_budgets.rst
040,a,2026-12-23 19:20,ba56510,~df85e2a,df85e2a,ssu_slice,7_eco,8,rcx,2.5,0,22.9,9.0,none,269,7594.1,58.0,25781,"hold floor 10 ps: 9 buffers, DRT-1231 retry, 269 markers; not landed",build (replaced),040_slice_eco_hold_floor.rst
041,a,2026-12-24 00:35,-,~ba56510,df85e2a,ssu_top,5_route (grt),8,grt,-53.8,-6023.3,62.3,17.6,none,-,131299.2,-,-,"chains end on their nearest flop: stopped, not landed",build (replaced),041_top_scan_tail_scratch.rst
042,a,2026-12-24 00:35,-,df85e2a,df85e2a,ssu_slice,signoff,-j 6,signoff,1.65,0,-,6.5,-,0,7594.1,58.0,25772,"SIGNOFF PASS, 28 pass (release run)",reports/signoff/ssu_slice_whole.txt; runs/signoff.csv,042_release_candidate.rst
042,b,2026-12-24 00:35,-,df85e2a,df85e2a,ssu_top,signoff,-j 8,signoff,-10.4,-10.4,-,18.2,-,0,131300,53.1,60159,"SIGNOFF FAIL: slack, electrical, clocks (release run)",reports/signoff/ssu_top_whole.txt; runs/signoff.csv,042_release_candidate.rst
042,c,2026-12-24 00:35,-,df85e2a,df85e2a,both,checks,4,rcx,-10.4,-18.6,19.6,6.5,-,-,-,-,-,"status 1: flat setup -10.4 ps, skew 109.9 ps at SS; scan_out and shift hold met","reports/timing, ir, power, figures, scan",042_release_candidate.rst
043,a,2026-12-24 00:35,-,df85e2a,df85e2a,ssu_top,7_eco (probe),8,rcx,-25.1,-,-,-,-,-,-,-,-,"SDC before SPEF: ECO stops at -25.1 ps; killed in DRT",build (replaced),043_top_eco_order_scratch.rst
044,a,2026-12-24 07:35,-,f692a7f,6529632,ssu_slice,signoff,-j 6,signoff,1.65,0,-,6.5,-,0,7594.1,58.0,25772,"SIGNOFF PASS, 28 pass (closure build)",reports/signoff/ssu_slice_whole.txt; runs/signoff.csv,044_closure_trim_retime.rst
044,b,2026-12-24 07:35,-,~73bc130,6529632,ssu_slice,7_eco retime (probe),8,rcx,1.7,0,-,6.5,-,-,-,-,25772,"second pass on 6_final: 139 swaps as the first pass; floor 25 ps: 10 undone, -2.1 ps",scratch build folder,044_closure_trim_retime.rst
044,c,2026-12-24 07:35,-,046a791,6529632,ssu_top,4_cts,8,placement,-9.3,-9.3,44.8,24.2,-,-,131300,53.0,59277,"leaf trim: middles 816.2-843.3 ps (782.4-833.5 before), 238 buffers",build/ssu_top/reports/4_cts.summary.txt; 4_cts.clock_trim.rpt,044_closure_trim_retime.rst
044,d,2026-12-24 10:20,-,046a791,6529632,ssu_top,7_eco,8,rcx,-2.7,-2.7,49.5,12.3,none,0,131300,53.1,59996,"120 Vt + 5 slew swaps; no hold cell, no reroute; second pass not run",reports/route/ssu_top_7_eco.summary.txt,044_closure_trim_retime.rst
044,e,2026-12-24 10:20,-,046a791,6529632,both,checks,4,rcx,-11.8,-11.8,19.6,3.0,-,-,-,-,-,"skew 82.9 ps SS met; flat setup -11.8 ps (uop_valid)",build/checks (not kept),044_closure_trim_retime.rst
044,f,2026-12-24 10:20,-,046a791,6529632,ssu_top,signoff,-j 8,signoff,-4.1,-4.1,-,-,-,0,131300,53.1,59996,"slack and electrical (1 cap pin) fail; read before the run ended",build/signoff/ssu_top,044_closure_trim_retime.rst
045,a,2026-12-24 20:00,-,3d30380,6529632,ssu_top,7_eco,8,rcx,20.4,0,17.2,0.1,none,0,131300,53.1,59999,"1 cap buffer, 120+2 Vt swaps, 2 skew buffers on uop_ready_reg, 5 slew swaps; 25 nets rerouted, DRT 60 min",reports/route/ssu_top_7_eco.summary.txt,045_eco_skew_cap.rst
045,b,2026-12-24 20:00,-,3d30380,6529632,both,checks,4,rcx,8.8,0,17.2,0.1,-,-,-,-,-,"status 0: every limit met; skew 82.8 ps SS; hold FF 0.1 ps on uop_ready_reg/SI",build/checks (not kept),045_eco_skew_cap.rst
045,c,2026-12-24 20:00,-,3d30380,6529632,ssu_slice,signoff,-j 6,signoff,1.65,0,-,6.5,-,0,7594.1,58.0,25772,"SIGNOFF PASS, 28 pass",reports/signoff/ssu_slice_whole_045.txt; runs/signoff.csv,045_eco_skew_cap.rst
045,d,2026-12-24 20:00,-,3d30380,6529632,ssu_top,signoff,-j 8,signoff,20.4,0,17.2,0.1,-,0,131300,53.1,59999,"SIGNOFF PASS, 29 pass",reports/signoff/ssu_top_whole_045.txt,045_eco_skew_cap.rst
046,a,2026-12-24 23:00,-,b3032e7,6529632,ssu_top,7_eco,6,rcx,20.2,0,49.3,11.0,none,0,131300,53.1,60001,"scratch: 1 cap buffer, 120+2 Vt swaps, 2 skew buffers and 2 SI buffers on uop_ready_reg; 40 nets rerouted, DRT 77 min",reports/route/ssu_top_7_eco_046.summary.txt,046_si_skew_release_start.rst
046,b,2026-12-25 00:00,-,221dc46,6529632,ssu_slice,signoff,-j 6,signoff,4.22,0,23.5,5.70,-,0,7594.1,58.0,25773,"release run: SIGNOFF PASS, 27 pass (lock not applicable in the clone)",build/signoff/ssu_slice (release clone),046_si_skew_release_start.rst
046,c,2026-12-25 01:42,-,7aeae70,6529632,ssu_slice,signoff,-j 6,signoff,4.36,0,22.4,6.20,-,0,7594.1,58.0,25771,"release run of 7aeae70: SIGNOFF PASS, 28 pass",build/signoff/ssu_slice (release clone),046_si_skew_release_start.rst
047,a,2026-12-25 07:41,-,7aeae70,6529632,ssu_top,7_eco,8,rcx,-16.7,-16.7,47.1,17.6,none,666,131300,53.1,60294,"release run: 128+10 Vt swaps, 403 hold buffers, 3,214 nets rerouted, DRT 64 passes; stopped before sign-off",build/ssu_top/reports/7_eco.summary.txt (release clone),047_chain_tails_release_rerun.rst
047,c,2026-12-25 06:08,-,3929f3e,6529632,ssu_top,4_cts,6,placement,16.4,0,36.3,24.2,-,-,131300,-,-,"scratch: chain tails near their ports; 3_place -8.9 ps; GRT after repair -29.7 ps",build/ssu_top/reports (scratch),047_chain_tails_release_rerun.rst
048,c,2026-12-25 13:47,-,fa9a4d9,6529632,ssu_slice,7_eco,4,rcx,5.3,0,24.1,6.5,none,0,7594.1,58.0,25772,"scratch: one forced BUFx2 on a scan input; whole block routed again (0 markers, one run); second pass 14 swaps",build/ssu_slice/reports/7_eco.summary.txt (scratch),048_eco_full_reroute_release.rst
048,d,2026-12-25 15:01,-,fa9a4d9,6529632,ssu_top,7_eco,8,rcx,11.0,0,51.1,17.3,none,0,131300,53.1,59916,"release run: 151+123 Vt swaps, 2 new cells, whole block routed again (0 markers in six passes, 1 h 49 min)",reports/route/ssu_top_7_eco_048.summary.txt,048_eco_full_reroute_release.rst
048,e,2026-12-25 15:55,-,fa9a4d9,6529632,hierarchy,checks,4,rcx,7.7,0,22.4,-4.9,-,-,131300,53.05,-,"release run: make checks status 1 (flat hold shift FF -4.9 ps, input ports into slice 6); skew 80.8 ps; IR 2.608%",reports/figures/checks_048.txt,048_eco_full_reroute_release.rst
048,f,2026-12-25 12:49,-,fa9a4d9,6529632,ssu_slice,signoff,-j 6,signoff,4.36,0,-,6.20,-,0,7594.1,58.0,25771,"release run: SIGNOFF PASS, 28 pass",reports/signoff/ssu_slice_whole_048.txt,048_eco_full_reroute_release.rst
050,a,2026-12-26 00:28,16b23d7,16b23d7,6529632,ssu_top,7_eco,8,rcx,20.1,0,53.8,8.4,none,0,131300,53.1,59916,"scratch on the release run's 6_final: 151 Vt swaps, 2 new cells, 7 nets routed again (0 markers in five passes, 43 min, 27.2 GB); no second-pass swap",reports/route/ssu_top_7_eco_050.summary.txt,050_eco_partial_reroute.rst
053,e,2026-12-26 13:04,-,d5db0f0,6529632,ssu_slice,7_eco,8,rcx,5.0,0,22.4,6.2,none,0,7594.1,58.0,25771,"release run: 66 Vt swaps, no new cell, no net routed again; SRAM corner views (SS x1.659, FF x0.650)",reports/route/stages_053.txt,053_release_run_d5db0f0.rst
053,f,2026-12-26 13:22,-,d5db0f0,6529632,ssu_slice,signoff,-j 6,signoff,4.36,0,22.4,6.20,-,0,7594.1,58.0,25771,"release run: SIGNOFF PASS, 27 pass (lock not applicable: no locked limits beside the clone)",reports/signoff/ssu_slice_whole_053.txt,053_release_run_d5db0f0.rst
053,h,2026-12-26 13:41,-,d5db0f0,6529632,ssu_slice,signoff --release,-j 6,signoff,4.36,0,22.4,6.20,-,0,7594.1,58.0,25771,"release bars: SIGNOFF FAIL, mutants 23 of 30 (bar 85%)",reports/signoff/ssu_slice_release_053.txt,053_release_run_d5db0f0.rst
053,j,2026-12-26 16:05,-,d5db0f0,6529632,ssu_top,6_final,8,rcx,-68.6,-14873.4,51.7,-5.7,none,0,131300,53.1,60930,"release run: 5_route 0 markers; 7_eco to follow",reports/route/stages_053.txt,053_release_run_d5db0f0.rst
053,m,2026-12-26 17:48,-,d5db0f0,6529632,ssu_top,7_eco,8,rcx,20.1,0,51.6,-0.1,none,0,131300,53.1,60969,"release run: 192+1 Vt swaps, 35 hold cells, 57 nets routed again (389, 112, 111, 0 markers), no whole-block route; sign-off step refused (--release beside --record)",reports/route/stages_053.txt,053_release_run_d5db0f0.rst
053,m,2026-12-26 18:20,-,d5db0f0,6529632,hierarchy,checks timing,4,rcx,2.1,0,22.4,0.5,-,-,131300,53.11,-,"release run: flat setup and hold met both modes; core-clock skew over every clock pin 118.2 ps SS / 104.1 ps FF (miss)",reports/timing/flat_timing_053.txt,053_release_run_d5db0f0.rst
054,b,2026-12-26 19:54,-,6a05ad8,6529632,ssu_slice,7_eco,8,rcx,5.0,0,22.4,6.2,none,0,7594.1,58.0,25771,"make signoff at 6a05ad8 in the clone of record 053: 7_eco run again, the same database byte for byte",reports/route/stages_053.txt,054_clock_window_run_6a05ad8.rst
054,b,2026-12-26 20:09,-,6a05ad8,6529632,ssu_slice,signoff,-j 6,signoff,4.36,0,22.4,6.20,-,0,7594.1,58.0,25771,"SIGNOFF PASS, 28 pass (lock passes); release bars FAIL, mutants 23 of 30",reports/signoff/ssu_slice_whole_054.txt,054_clock_window_run_6a05ad8.rst
054,c,2026-12-26 21:33,-,6a05ad8,6529632,ssu_top,7_eco,8,rcx,20.0,0,36.7,9.2,none,0,131300,53.1,61063,"clock window 118.4 -> 87.9 ps (estimate), 88 leaves, 133 buffers; 325+9 Vt swaps, no hold cell, 227 nets routed again (152, 122, 117, 0 markers)",reports/route/stages_054.txt,054_clock_window_run_6a05ad8.rst
054,d,2026-12-26 22:00,-,6a05ad8,6529632,hierarchy,checks timing,4,rcx,9.8,0,22.4,6.2,-,-,131300,53.1,-,"flat setup and hold met both modes; core-clock skew over every clock pin 87.4 ps SS / 87.1 ps FF (met)",reports/timing/flat_timing_054.txt,054_clock_window_run_6a05ad8.rst
054,g,2026-12-27 00:15,-,6a05ad8,6529632,ssu_top,signoff --release,-j 8,signoff,18.68,0,36.65,9.22,-,0,131300,53.1,61063,"release bars: SIGNOFF FAIL, 29 pass; levels (slice release FAIL) and record (power 137.01 mW against 25.126: slices now counted)",reports/signoff/ssu_top_release_054.txt,054_clock_window_run_6a05ad8.rst
054,i,2026-12-27 00:29,-,6a05ad8,6529632,ssu_top,signoff --only power --record,-j 8,signoff,-,-,-,-,-,-,131300,53.1,61063,"power PASS, 137.01 mW written to runs/signoff.csv (was 25.1256: slices now counted)",reports/signoff/ssu_top_power_record_054.txt,054_clock_window_run_6a05ad8.rst
