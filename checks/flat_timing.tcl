# Astilbe-SSU checks: flat timing of the hierarchy in OpenSTA, one run a mode and corner
# (architecture plan 8; requirements, Exit: setup at SS, hold at SS and FF, both modes; core-clock
# skew at most 100 ps across the hierarchy).
#   CORNER  SS or FF         MODE  func or shift (the committed SDC's SIGNOFF_MODE)
#   TOP     export folder of ssu_top (netlist.v, parasitics.spef, export.txt)
#   SLICE   export folder of ssu_slice
#   OUT     folder for this run's reports and figures.txt
# The top's netlist instantiates the slice module eight times; the slice's netlist defines it once.
# Parasitics: the top's SPEF on the top, the slice's SPEF on each instance (read_spef -path).
source checks/lib/common.tcl
source checks/lib/skew.tcl

set corner [chk_env CORNER]
set mode [chk_env MODE]
set top_dir [chk_env TOP]
set slice_dir [chk_env SLICE]
set out [chk_env OUT]
if {$corner ni {SS FF TT}} { chk_fail "CORNER must be SS, TT or FF, not $corner" }
if {$mode ni {func shift}} { chk_fail "MODE must be func or shift, not $mode" }
file mkdir $out
set figs $out/figures.txt
file delete $figs
set sdc constraints/ssu_top.sdc
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
# Parasitics may come from elsewhere (sign-off's OUT/parasitics/CORNER.spef): TOP_SPEF, SLICE_SPEF.
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_dir/parasitics.spef"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$slice_dir/parasitics.spef"}]

puts "chk: flat timing, mode $mode, corner $corner"
foreach d [list $top_dir $slice_dir] {
  set f [open [chk_need $d/export.txt "export record"]]
  puts "chk: [string map {\n { | }} [string trim [read $f]]]"
  close $f
}

# ---- Libraries, netlists, link ----
chk_quiet_liberty
foreach lib [chk_corner_libs $corner] { read_liberty $lib }
read_verilog [chk_need $slice_dir/netlist.v "slice netlist"]
read_verilog [chk_need $top_dir/netlist.v "top netlist"]
if {![link_design ssu_top]} { chk_fail "link_design ssu_top failed" }
foreach s $slices {
  set inst [get_cells -quiet $s]
  if {[llength $inst] != 1} { chk_fail "no instance $s in the top's netlist" }
  if {[get_property $inst ref_name] ne "ssu_slice" || [llength [get_cells -quiet $s/*]] == 0} {
    chk_fail "$s is not a linked ssu_slice netlist"
  }
}
set n_leaf [llength [get_cells -hierarchical *]]
puts "chk: linked ssu_top: [llength $slices] slice instances, $n_leaf instances in all"

# ---- Parasitics: every driver with loads annotated, or the check stops ----
read_spef [chk_need $top_spef "top parasitics"]
foreach s $slices { read_spef -path $s [chk_need $slice_spef "slice parasitics for $s"] }
proc chk_unannotated {} {
  set tmp [file join [file dirname $::figs] parasitic_annotation.rpt]
  report_parasitic_annotation -report_unannotated > $tmp
  set fh [open $tmp]
  set text [read $fh]
  close $fh
  if {![regexp {Found (\d+) unannotated drivers} $text -> n_un]} { chk_fail "parasitic annotation report not understood ($tmp)" }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "*unannotated*" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      continue
    }
    # A driver without a net or without loads (the tree builder's dummy loads) carries no wire.
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend missing $name
  }
  return $missing
}
set missing [chk_unannotated]
puts "chk: unannotated drivers with loads: [llength $missing]"
if {[llength $missing]} {
  puts "chk: first of them: [lrange $missing 0 9]"
  chk_fail "[llength $missing] connected drivers have no parasitics (SPEF missing, stale or for another netlist)"
}

# ---- Constraints: the committed SDC in its mode, clocks propagated ----
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [chk_need $sdc "SDC"]
# The staging SRAM is timed by its view of the corner (chk_corner_libs; specification 5.7) with the
# SDC's 5% OCV, as in the slice's own SDC.
if {$mode eq "shift"} {
  # OpenSTA passes no rising edge through a kit clock gate whose SE is held at 1 (closing notes,
  # asap7), so the SDC's scan_en = 1 would leave every gated register unclocked and untimed in
  # shift mode (first run: "no clock arrival" at the top's gated flops). Hold the value on the scan
  # flops' SE pins instead and leave the gates' SE free: the gates then pass the clock, with their
  # enable checks.
  unset_case_analysis [get_ports scan_en]
  set se_pins {}
  foreach p [get_pins -hierarchical */SE] {
    if {[regexp {^SDF} [[[$p instance] cell] name]]} { lappend se_pins $p }
  }
  if {![llength $se_pins]} { chk_fail "no scan flop SE pins found" }
  set_case_analysis 1 $se_pins
  puts "chk: shift mode: scan_en held at 1 on [llength $se_pins] scan flop SE pins, not on the clock gates"
}
set_propagated_clock [all_clocks]
set clocks {}
foreach c [all_clocks] { lappend clocks [get_name $c] }
if {[llength $clocks] != 1} { chk_fail "expected one clock in mode $mode, found: $clocks" }
set clk [lindex $clocks 0]
puts "chk: clock $clk, period [get_property [get_clocks $clk] period] ps, propagated"

# ---- Slack ----
proc chk_slack {side} {
  set s [sta::worst_slack_cmd $side]
  if {$s > 1e29 || $s < -1e29} { return "" }
  return [format %.1f [sta::time_sta_ui $s]]
}
set setup [chk_slack max]
set hold [chk_slack min]
if {$setup eq "" || $hold eq ""} { chk_fail "no constrained path found (setup '$setup', hold '$hold')" }
chk_figure $figs setup_wns_ps $setup
chk_figure $figs hold_wns_ps $hold
chk_figure $figs setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
chk_figure $figs hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt
if {$mode eq "shift"} {
  # The kit's SDFH Liberty keeps an unconditional hold arc on D beside those with "when !SE", so
  # shift mode also times the functional D paths that SE = 1 leaves unused (first run at 4_cts: the
  # worst shift hold path ended on a D pin). Judged as they stand; the chains' own paths (SI pins,
  # lockup latches' D) are given apart.
  set chain_pins {}
  foreach p [get_pins -hierarchical */SI] {
    if {[regexp {^SDF} [[[$p instance] cell] name]]} { lappend chain_pins $p }
  }
  foreach p [get_pins -hierarchical */D] {
    if {[regexp {^(DLL|DHL)} [[[$p instance] cell] name]]} { lappend chain_pins $p }
  }
  foreach side {min max} tag {hold setup} {
    set paths [find_timing_paths -path_delay $side -to $chain_pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { chk_fail "no $tag path to the chains' pins" }
    chk_figure $figs ${tag}_wns_chain_ps [format %.1f [get_property [lindex $paths 0] slack]]
  }
  report_checks -path_delay min -to $chain_pins -format full_clock_expanded -digits 1 > $out/hold_chain_paths.rpt
}

# ---- Staging SRAM paths: reads (from rdata_out) and writes and read addresses (to the SRAM's
# inputs), worst setup and hold slack in func mode. Their SS and FF figures rest on the SRAM's
# scaled corner model (specification 5.7), so they are estimates; judged with every path above. ----
if {$mode eq "func"} {
  set sram_out {}
  set sram_in {}
  foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
    foreach p [get_pins -of_objects $inst] {
      set dir [get_property $p direction]
      if {$dir eq "output"} { lappend sram_out $p } elseif {![get_property $p is_clock]} { lappend sram_in $p }
    }
  }
  if {![llength $sram_out] || ![llength $sram_in]} { chk_fail "no staging SRAM pins found" }
  foreach {tag side args} [list sram_read_setup max [list -through $sram_out] sram_read_hold min [list -through $sram_out] \
                               sram_in_setup max [list -to $sram_in] sram_in_hold min [list -to $sram_in]] {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { chk_fail "no $tag path (SRAM pins: [llength $sram_out] out, [llength $sram_in] in)" }
    chk_figure $figs ${tag}_ps [format %.1f [get_property [lindex $paths 0] slack]]
  }
  report_checks -path_delay max -through $sram_out -format full_clock_expanded -digits 1 > $out/sram_read_setup.rpt
  report_checks -path_delay min -to $sram_in -format full_clock_expanded -digits 1 > $out/sram_in_hold.rpt
}

# ---- Clock arrival at every register clock pin over the hierarchy ----
# Sinks, arrivals and spreads: checks/lib/skew.tcl (specification 10.10). Judged: the spread over
# every sink (flip-flops, latches, both SRAM clock pins), hier_sinks_skew_ps. Information: the
# spread over flip-flops alone, over the top's, within each slice and over all slices' flops.
report_clock_skew -digits 1 > $out/clock_skew.rpt
report_clock_latency -digits 1 > $out/clock_latency.rpt
set found [chk_clock_sinks]
set got [chk_sink_arrivals [dict get $found sinks] $slices $out/clock_arrivals.tsv]
set arr [dict get $got arrivals]
set unclocked [dict get $got unclocked]
set counts [dict get $got counts]
puts "chk: register clock pins: $counts, unclocked [llength $unclocked];\
  clock-gate pins left out [dict get $found gates]"
foreach kind {flop latch sram} { chk_figure $figs sink_count_$kind [dict get $counts $kind] }
chk_figure $figs clock_gate_pins_left_out [dict get $found gates]
# A register that no clock reaches is untimed: counted, and judged, never skipped silently.
chk_figure $figs unclocked_registers [llength $unclocked]
if {[llength $unclocked]} { puts "chk: unclocked, first of them: [lrange $unclocked 0 9]" }
if {[dict get $counts flop] == 0} { chk_fail "no flip-flop clock pins found" }

chk_skew_figure $figs hier_sinks $arr
chk_skew_figure $figs hier_flops [chk_select $arr flop *]
if {[llength [chk_select $arr flop top]]} { chk_skew_figure $figs top_flops [chk_select $arr flop top] }
chk_skew_figure $figs slice_all_flops [chk_select $arr flop $slices]
foreach s $slices {
  chk_figure $figs ${s}_flops_skew_ps [format %.1f [lindex [chk_spread [chk_select $arr flop $s] "flip-flops of $s"] 0]]
}
chk_figure $figs complete 1
puts "chk: flat timing $mode $corner done"
exit 0
