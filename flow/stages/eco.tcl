# Stage 7_eco: the last setup and hold violations repaired on the routed, filled database
# (6_final), on our own extraction of its wires that stage 6_final wrote (6_final.spef, the
# platform's rules; within 2 ps of sign-off's SPEF on the first routed slice: -19.7 ps against
# -17.9 ps). The SPEF is read, not extracted again here: extract_parasitics drops the router's
# patches from the database in memory (signoff help layout), which is written after the ECO.
# Setup by Vt swaps of our own (no new wires); hold by buffers of our own where hold misses,
# which alone move. Only the nets whose pins changed are routed again, each detailed route in an
# OpenROAD process of its own (flow/stages/eco_route.tcl; ssu_eco_route gives the reasons); the
# whole block is routed again only where that fails. Fill again. Writes 7_eco (database, SDC, DEF,
# netlist, SPEF), the final database. With nothing to repair it passes 6_final through. A block with
# a clock step (flow/BLOCK/eco_clock.tcl: ssu_block_eco_clock) runs it first, before the repairs.
source flow/lib/common.tcl
source flow/stages/eco_lib.tcl

ssu_begin 7_eco
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/clock.tcl
# A block's clock step on the routed database, where it has one (flow/ssu_top/eco_clock.tcl).
set ::ssu_eco_clock_file flow/$::ssu_block/eco_clock.tcl
if {[file exists $::ssu_eco_clock_file]} { source $::ssu_eco_clock_file }
ssu_load_db $::ssu_build/6_final.odb {SS FF}
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/6_final.spef }
# The SDC with the tree built is read after the parasitics, as sign-off reads it, so that the port
# budgets' reference register is the one sign-off chooses (records 033, 035).
ssu_resource_sdc
# The SDC's loads, read after the SPEF, leave those nets timed wrongly until the SPEF is read
# again (signoff help timing, port budgets; review item 5 of release 1.1): read it once more.
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/6_final.spef }
set ::ssu_parasitics_kind rcx
ssu_figure 7_eco before_setup_wns_ps [format %.1f [ssu_corner_slack SS max]]
ssu_figure 7_eco before_hold_wns_ps [format %.1f [ssu_corner_slack SS min]]
ssu_figure 7_eco before_hold_wns_FF_ps [format %.1f [ssu_corner_slack FF min]]

remove_fillers
set before [ssu_eco_signatures]
set old_insts {}
foreach inst [[ord::get_db_block] getInsts] { dict set old_insts [$inst getName] 1 }
if {[llength [info procs ssu_block_eco_clock]]} { ssu_block_eco_clock }
ssu_eco_repair
# New cells are legalised with every cell that was there before locked, so that only they move
# (locking after the repair locked them too: 36 overlaps, record 014). A new cell keeps one site
# free on each side: abutting a hold buffer, a flop's SE pin had no access point (DRT-1231, record
# 014).
set new_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $old_insts [$inst getName]]} { lappend new_insts [$inst getName]; continue }
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
ssu_figure 7_eco new_cells [llength $new_insts]
if {[llength $new_insts]} {
  set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
  detailed_placement
}
ssu_lock_cells 0
check_placement
set changed [ssu_eco_changed_nets $before]
ssu_figure 7_eco changed_nets [llength $changed]
ssu_pdn_nets
if {[llength $changed]} {
  # The routed database comes back from the route's own process; the closing steps read it there.
  ssu_eco_finish_apart [ssu_eco_route $changed]
} else {
  # No net changed: the wires are 6_final's, whose markers the detailed route counted.
  ssu_figure 7_eco rerouted_nets 0
  ssu_figure 7_eco router_drc_markers [ssu_drc_count [ssu_rpt 5_route drc]]
  ssu_eco_finish
}
