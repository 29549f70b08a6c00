# Stage 3_place: global placement, scan chains stitched by location, port buffers, electrical and
# setup repair, legal placement;
# reports at the slow corner (SS) on placement parasitics.
source flow/lib/common.tcl
ssu_begin 3_place
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/floorplan.tcl
ssu_load_db $::ssu_build/2_floorplan.odb SS
ssu_scan_en_free

ssu_global_place $::ssu_place_density
if {[llength [info procs ssu_block_after_global_place]]} { ssu_block_after_global_place }
ssu_scan_stitch $::ssu_scan_chains $::ssu_scan_first $::ssu_scan_no_last $::ssu_scan_max_len \
  [expr {[info exists ::ssu_scan_tail_um] ? $::ssu_scan_tail_um : 0}]
ssu_buffer_ports $::ssu_case_inputs
ssu_repair_design
ssu_detail_place
ssu_block_repair
ssu_pdn_nets

ssu_report_timing 3_place
ssu_report_cells 3_place
ssu_figure 3_place slvt_pct [format %.1f [ssu_slvt_pct]]
ssu_scan_trace $::ssu_scan_chains $::ssu_scan_first $::ssu_build/reports/3_place.scan_chains.txt $::ssu_build/3_place.odb
ssu_end 3_place
