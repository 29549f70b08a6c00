# Views of a block for the level above: abstract LEF (once) and a Liberty timing model at the one
# corner VIEW_CORNER (one session a corner), from the SDC without set_driving_cell. VIEW_STAGE names
# the database (4_cts or later: CLOCK_TREE_BUILT=1, propagated clocks; 6_final, 7_eco: the routed slice).
source flow/lib/common.tcl
ssu_begin views
set corner $::env(VIEW_CORNER)
set ::env(SDC_NO_DRIVER) 1
ssu_load_db $::ssu_build/$::env(VIEW_STAGE).odb $corner
# Routed databases: extracted parasitics (the platform's rules); earlier ones: the placement estimate.
# 7_eco is routed too: without it in the list its views would carry the placement estimate.
ssu_parasitics [expr {$::env(VIEW_STAGE) in {5_route 6_final 7_eco} ? "rcx" : "placement"}]
file mkdir $::ssu_build/abstract
ssu_write_timing_view $::ssu_build/abstract/${::ssu_design}_$corner.lib $corner
if {$corner eq "SS"} { ssu_write_abstract_lef $::ssu_build/abstract/$::ssu_design.lef }
