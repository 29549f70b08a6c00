# Hand-off of one level from its final database, 7_eco (make handoff; mk/handoff.mk). A session
# writes one of these (HANDOFF_WRITE) into the folder HANDOFF_OUT:
#   view  the Liberty timing model at VIEW_CORNER, and at SS the abstract LEF: one corner a session
#         (signoff help levels), func mode, the SDC without set_driving_cell (SDC_NO_DRIVER);
#   sdc   the committed SDC in SIGNOFF_MODE (func or shift), as OpenROAD reads it, written back.
# Both read the level's own extraction of the final database (7_eco.spef, the platform's one set of
# rules) before the SDC, so that the port budgets' reference pin is chosen on extracted clock wires.
# The top reads the slice's Liberty views at the session's corner (flow/ssu_top/setup.tcl).
source flow/lib/common.tcl

# Libraries at the given corners, the final database, its SPEF (each corner), the SDC.
proc ssu_handoff_load {corners {budgets_from_pin 1}} {
  ssu_read_liberty $corners
  read_db $::ssu_build/7_eco.odb
  ssu_set_rc
  set spef $::ssu_build/7_eco.spef
  if {[llength $corners] < 2} {
    read_spef $spef
  } else {
    foreach c $corners { read_spef -corner $c $spef }
  }
  # The final database has its tree: propagated clocks, port budgets from a reference pin. A
  # timing view takes budgets against the clock instead (flow/stages/views.tcl gives the reason)
  # and propagates the clocks itself.
  set ::env(CLOCK_TREE_BUILT) $budgets_from_pin
  ssu_read_sdc
  if {!$budgets_from_pin} { set_propagated_clock [all_clocks] }
}

# Timing view at one corner (and the abstract LEF with the SS session). Func mode whatever make's
# SIGNOFF_MODE: the views of the slice are func views too (constraints README, 5).
proc ssu_handoff_view {out corner} {
  set ::env(SDC_NO_DRIVER) 1
  set ::env(SIGNOFF_MODE) func
  ssu_handoff_load [list $corner] 0
  ssu_write_timing_view $out/${::ssu_design}_$corner.lib $corner
  if {$corner eq "SS"} { ssu_write_abstract_lef $out/$::ssu_design.lef }
}

# The SDC of one mode with its drivers, written with all three corners loaded: the port budgets'
# reference pin is the register nearest the mean clock arrival at each of them (/opt/signoff/sdc.tcl).
proc ssu_handoff_sdc {out mode} {
  unset -nocomplain ::env(SDC_NO_DRIVER)
  set ::env(SIGNOFF_MODE) $mode
  ssu_handoff_load {SS TT FF}
  write_sdc -no_timestamp $out/${::ssu_design}_$mode.sdc
}

ssu_begin handoff
set out $::env(HANDOFF_OUT)
file mkdir $out
switch $::env(HANDOFF_WRITE) {
  view { ssu_handoff_view $out $::env(VIEW_CORNER) }
  sdc { ssu_handoff_sdc $out $::env(SIGNOFF_MODE) }
  default { error "handoff.tcl: HANDOFF_WRITE must be view or sdc, not $::env(HANDOFF_WRITE)" }
}
puts "ssu: handoff of $::ssu_design ($::env(HANDOFF_WRITE)) written to $out"
