# Placement: global, port buffers, electrical repair, legalisation, setup repair.

# Global placement at the target density (timing- and routability-driven: the tool's defaults).
proc ssu_global_place {density} {
  global_placement -density $density
}

# A buffer at every input and output that switches (sign-off electrical check). buffer_ports
# leaves out inputs under case analysis, so those get one by insert_buffer (closing notes).
proc ssu_buffer_ports {case_inputs} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
  set block [ord::get_db_block]
  foreach port $case_inputs {
    set net [[$block findBTerm $port] getNet]
    # Already buffered by buffer_ports (scan_en is free of case analysis in the flow).
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name ${port}_port_buf \
      -net_name ${port}_buffered
  }
}

# Slew, capacitance and fanout repair on placement parasitics.
proc ssu_repair_design {} {
  estimate_parasitics -placement
  ssu_repair_electrical
}

# Legalise and check.
proc ssu_detail_place {} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# Setup repair with the cells allowed now; margin in ps.
proc ssu_repair_setup {margin} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $margin -skip_last_gasp
}

# Share of SLVT cells among standard cells (taps and fill aside), in percent.
proc ssu_slvt_pct {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr all
    if {[string match *_ASAP7_75t_SL [$m getName]]} { incr slvt }
  }
  return [expr {$all ? 100.0 * $slvt / $all : 0.0}]
}

# The SDC again once the tree is built: port budgets count from the mean arrival (reference pins)
# and clocks are propagated (signoff help timing; closing notes, every kit); scan_en free again.
proc ssu_resource_sdc {} {
  set ::clock_tree_built 1
  set ::env(CLOCK_TREE_BUILT) 1
  ssu_read_sdc
  ssu_scan_en_free
}

# Timing repair after the tree on the given parasitics: slew and capacitance, setup (SLVT allowed,
# setup margin), then hold at every loaded corner (SS and FF) with the block's hold margin.
proc ssu_repair_timing {parasitics} {
  ssu_allow_slvt
  ssu_parasitics $parasitics
  ssu_repair_electrical
  ssu_parasitics $parasitics
  repair_timing -setup -setup_margin $::ssu_setup_margin -skip_last_gasp
  ssu_port_hold_margin 1
  repair_timing -hold -hold_margin $::ssu_hold_margin -setup_margin $::ssu_setup_margin
  ssu_port_hold_margin 0
  # Setup repair's clones and new buffers can break the slew limit: slew, capacitance and fanout
  # are repaired again last (record 017).
  ssu_parasitics $parasitics
  ssu_repair_electrical
}

# Extra hold margin on some of the block's input ports (ps), where the block sets one
# (ssu_port_hold_margin, on the ports ssu_port_hold_ports): during the hold repair their min input
# delay is the SDC's 0 ps less the margin, against the SDC's own reference register (the SDC's
# 'outside'); with on 0 the SDC's 0 ps is put back, so the stages write and report the committed
# budgets. Only ports with setup room: the buffers that hold adds are on their setup paths too.
proc ssu_port_hold_margin {on} {
  if {![info exists ::ssu_port_hold_margin]} return
  if {![info exists ::outside] || [lsearch -exact $::outside -reference_pin] < 0} {
    error "ssu_port_hold_margin: the SDC's port reference ('outside') is not a register pin: read the SDC with the tree built first"
  }
  set ports [get_ports -quiet $::ssu_port_hold_ports]
  if {![llength $ports]} { error "ssu_port_hold_margin: no input port matches $::ssu_port_hold_ports" }
  set d [expr {$on ? -$::ssu_port_hold_margin : 0}]
  set_input_delay {*}$::outside -min $d $ports
  puts "ssu: port hold margin: [llength $ports] input ports at $d ps min input delay"
}

# Slew, capacitance and fanout repair with margins (percent of the Liberty limits), so that
# extraction does not push the estimate's passes over the limits (record 020). The block's longest
# unbuffered wire, where it sets one (ssu_max_wire_um), holds at every repair.
set ::ssu_slew_margin 20
set ::ssu_cap_margin 20
proc ssu_repair_electrical {} {
  set args [list -slew_margin $::ssu_slew_margin -cap_margin $::ssu_cap_margin]
  if {[info exists ::ssu_max_wire_um]} { lappend args -max_wire_length $::ssu_max_wire_um }
  repair_design {*}$args
}
