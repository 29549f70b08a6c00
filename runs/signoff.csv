name,figure,value
ssu_slice,bench_busy_pct,100
ssu_slice,bench_contig_cycles,70
ssu_slice,bench_contig_misaligned_cycles,70
ssu_slice,bench_idle_end_ns,1518
ssu_slice,bench_idle_start_ns,1018
ssu_slice,bench_latency_cycles,9
ssu_slice,bench_merge_ports,4
ssu_slice,bench_peak_end_ns,826
ssu_slice,bench_peak_start_ns,266
ssu_slice,bench_scatter_cycles,261
ssu_slice,cell_area_um2,3212.21
ssu_slice,core_area_um2,7219.2
ssu_slice,die_area_um2,7594.08
ssu_slice,excepted_endpoints,0
ssu_slice,exceptions,2
ssu_slice,hold_slack_ns,0.006199
ssu_slice,period_ns,1.25
ssu_slice,power_mw,13.9154
ssu_slice,setup_slack_ns,0.004361
ssu_slice,synth_cells,23337
ssu_slice,timed_endpoints,13598
ssu_slice,wire_length_um,177286
ssu_top,bench_busy_pct,100
ssu_top,bench_contig_cycles,70
ssu_top,bench_contig_misaligned_cycles,70
ssu_top,bench_idle_end_ns,1518
ssu_top,bench_idle_start_ns,1018
ssu_top,bench_latency_cycles,9
ssu_top,bench_merge_ports,4
ssu_top,bench_peak_end_ns,826
ssu_top,bench_peak_start_ns,266
ssu_top,bench_scatter_cycles,261
ssu_top,cell_area_um2,7716.16
ssu_top,contig_excess_cycles,6
ssu_top,core_area_um2,129664
ssu_top,die_area_um2,131301
ssu_top,excepted_endpoints,40
ssu_top,exceptions,5
ssu_top,hold_slack_ns,0.017318
ssu_top,period_ns,1.25
ssu_top,power_mw,137.011
ssu_top,setup_slack_ns,0.011
ssu_top,synth_cells,35540
ssu_top,timed_endpoints,29462
ssu_top,wire_length_um,1.34585e+06
