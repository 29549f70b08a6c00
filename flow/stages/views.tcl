# Views of a block for the level above: abstract LEF (once) and a Liberty timing model at the one
# corner VIEW_CORNER (one session a corner), from the SDC without set_driving_cell. VIEW_STAGE names
# the database (4_cts or later: CLOCK_TREE_BUILT=1, propagated clocks; 6_final, 7_eco: the routed slice).
source flow/lib/common.tcl
ssu_begin views
set corner $::env(VIEW_CORNER)
# The three corners run side by side: each writes its extraction under a name of its own
# (views_CORNER.spef; with one name, one session read another's SPEF half written, record 052).
set ::ssu_stage views_$corner
set ::env(SDC_NO_DRIVER) 1
# Port budgets against the clock, not a reference register: the constraints are measured from each
# input at 0 ps (ssu_write_timing_view), and an input delay with a reference pin can't be replaced.
# The model's arcs count from the clock pin, so the budgets don't enter it. Clocks are propagated
# here instead of by the SDC.
set tree [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set ::env(CLOCK_TREE_BUILT) 0
ssu_load_db $::ssu_build/$::env(VIEW_STAGE).odb $corner
if {$tree} { set_propagated_clock [all_clocks] }
# Routed databases: extracted parasitics (the platform's rules); earlier ones: the placement estimate.
# 7_eco is routed too: without it in the list its views would carry the placement estimate.
ssu_parasitics [expr {$::env(VIEW_STAGE) in {5_route 6_final 7_eco} ? "rcx" : "placement"}]
file mkdir $::ssu_build/abstract
ssu_write_timing_view $::ssu_build/abstract/${::ssu_design}_$corner.lib $corner
if {$corner eq "SS"} { ssu_write_abstract_lef $::ssu_build/abstract/$::ssu_design.lef }
