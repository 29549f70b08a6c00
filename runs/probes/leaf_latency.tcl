# Scratch probe of record 044: each clock leaf's flop latency (middle, min, max; ps, SS, late rise) on a
# routed top database with its SPEF, the leaves found as the 4_cts trim finds them (flow/ssu_top/clock.tcl).
# Run from the repository root: BUILD_DIR=build THREADS=4 SIGNOFF_MODE=func KIT_LIB_DIR=build/kit/lib
# SRAM_VIEW=build/views/fakeregfile_64x64.lib BLOCK=ssu_top PROBE_STAGE=6_final PROBE_OUT=FILE openroad -exit THIS
source flow/lib/common.tcl
set ::ssu_block ssu_top
set ::ssu_stage probe
set ::ssu_build $::env(BUILD_DIR)/ssu_top
source flow/ssu_top/setup.tcl
set_thread_count 4
source flow/ssu_top/eco.tcl
source flow/ssu_top/clock.tcl
set stage $::env(PROBE_STAGE)
ssu_load_db $::ssu_build/$stage.odb {SS}
read_spef $::ssu_build/$stage.spef
ssu_resource_sdc
set_propagated_clock [all_clocks]
set ::ssu_stage probe
proc ssu_figure {args} {}
set items [top_clock_leaves]
set ::top_slice_root [[ord::get_db_block] findInst clk_slice_root]
set slices [lsort -unique [lmap it [concat {*}[lmap c [dict get [top_clock_geometry] cols] {lindex $c 1}]] {$it getInst}]]
lappend items [list slices [$::top_slice_root findITerm A] $slices [top_slice_insertion]]
set h [open $::env(PROBE_OUT) w]
foreach item $items {
  lassign [top_group_mid [lindex $item 2]] m mn mx
  puts $h [format "%-48s %5d %8.1f %8.1f %8.1f" [lindex $item 0] [llength [lindex $item 2]] [expr {$m + [lindex $item 3]}] [expr {$mn + [lindex $item 3]}] [expr {$mx + [lindex $item 3]}]]
}
close $h
