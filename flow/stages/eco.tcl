# Stage 7_eco: the last setup and hold violations repaired on the routed, filled database
# (6_final), on our own extraction of its wires that stage 6_final wrote (6_final.spef, the
# platform's rules; within 2 ps of sign-off's SPEF on the first routed slice: -19.7 ps against
# -17.9 ps). The SPEF is read, not extracted again here: extract_parasitics drops the router's
# patches from the database in memory (signoff help layout), which is written after the ECO.
# Setup by Vt swaps of our own (no new wires); hold by buffers of our own where hold misses,
# which alone move; where any net changed, every signal and clock wire is routed again from a new
# global route; fill again. Writes 7_eco
# (database, SDC, DEF, netlist, SPEF), the final database. With nothing to repair it passes
# 6_final through.
source flow/lib/common.tcl
source flow/stages/eco_lib.tcl

ssu_begin 7_eco
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/clock.tcl
ssu_load_db $::ssu_build/6_final.odb {SS FF}
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/6_final.spef }
# The SDC with the tree built is read after the parasitics, as sign-off reads it: the port budgets'
# reference register is then the one that sign-off chooses (read before the SPEF, the top's ECO
# timed scan_out[27] against another register, 14 ps apart; records 033 and 035).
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
ssu_eco_repair
# New cells (hold buffers) are legalised with every cell that was there before locked; with none
# (Vt swaps only) the placement stands. Locking every placed cell after the repair locked the new
# buffers too: the detailed placer moved nothing and check_placement found 36 overlaps (scratch
# ECO of the slice, this flow).
# A new cell keeps one site free on each side: abutting a hold buffer, sub_data[75]_reg/SE had no
# access point left and the detailed router stopped (DRT-1231; scratch ECO of the slice).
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
set changed [ssu_eco_unroute_changed $before]
ssu_figure 7_eco changed_nets $changed
ssu_pdn_nets
if {$changed > 0} {
  # Any changed net: the whole block is routed again, as stage 5_route routed it
  # (ssu_eco_unroute_all gives the reason).
  ssu_figure 7_eco rerouted_nets [expr {$changed + [ssu_eco_unroute_all]}]
  if {[ssu_global_route 7_eco $::ssu_max_layer]} { error "7_eco: global route overflows" }
  ssu_eco_detailed_route 3
} else {
  # No net changed: the wires are 6_final's, whose markers the detailed route counted.
  ssu_figure 7_eco rerouted_nets 0
  ssu_figure 7_eco router_drc_markers [ssu_drc_count [ssu_rpt 5_route drc]]
}
ssu_report_cells 7_eco
ssu_figure 7_eco slvt_pct [format %.1f [ssu_slvt_pct]]
ssu_fill
ssu_end 7_eco
write_def $::ssu_build/7_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::ssu_build/7_eco.v

ssu_resource_sdc
ssu_scan_en_restore
ssu_report_timing 7_eco rcx
ssu_report_clock 7_eco
ssu_report_clock_sinks 7_eco
ssu_scan_trace $::ssu_scan_chains $::ssu_scan_first $::ssu_build/reports/scan_chains.txt $::ssu_build/7_eco.odb
