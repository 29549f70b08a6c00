# Reports: timing, cells, area, congestion. Each writes build/BLOCK/reports/STAGE.*.rpt and adds
# its figures to STAGE.summary.txt (one "name value" a line).

proc ssu_rpt {stage what} { return $::ssu_build/reports/$stage.$what.rpt }

proc ssu_figure {stage name value} {
  set f [open $::ssu_build/reports/$stage.summary.txt a]
  puts $f "$name $value"
  close $f
  puts "ssu: figure $name $value"
}

# Parasitics for timing: placement estimate, global-route estimate, or extraction of the routed
# wires with the platform's rules (rcx_patterns.rules).
proc ssu_parasitics {kind} {
  switch $kind {
    placement { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    rcx {
      # The platform's one set of extraction rules serves every corner (signoff help timing: ASAP7
      # has one set); the SPEF is read back for each loaded corner.
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::ssu_platform/rcx_patterns.rules
      set spef $::ssu_build/$::ssu_stage.spef
      write_spef $spef
      if {[llength [sta::scenes]] < 2} {
        read_spef $spef
      } else {
        foreach c [sta::scenes] { read_spef -corner $c $spef }
      }
    }
    rcx_read {
      # The stage's extraction, written just before by the kind rcx, read again (no new extraction).
      set spef $::ssu_build/$::ssu_stage.spef
      if {[llength [sta::scenes]] < 2} {
        read_spef $spef
      } else {
        foreach c [sta::scenes] { read_spef -corner $c $spef }
      }
      set kind rcx
    }
    default { error "ssu_parasitics: unknown kind $kind" }
  }
  set ::ssu_parasitics_kind $kind
}

# Extracted timing read as sign-off reads it: the extraction and its SPEF first, then the SDC, so
# that the port budgets' reference register is chosen on extracted clock wires, then the SPEF
# again, since the SDC's loads leave their nets timed wrongly until it is read again (signoff help
# timing). The closing report of 7_eco read the SDC before extracting and gave setup -18.5 ps and
# hold -4.3 ps at FF where its second pass, reading in this order, gave +20.1 ps and no miss
# (record 050). scan_en is held, as in sign-off's modes.
proc ssu_report_timing_extracted {stage} {
  ssu_parasitics rcx
  ssu_resource_sdc
  ssu_scan_en_restore
  ssu_report_timing $stage rcx_read
}

# Worst slack and TNS of one loaded corner (ps); "" if that corner isn't loaded.
proc ssu_corner_slack {corner min_max} {
  if {[llength [sta::scenes]] < 2} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  }
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}
proc ssu_corner_tns {corner min_max} {
  if {[llength [sta::scenes]] < 2} {
    return [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  }
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]]
}

# Setup at SS and hold at each loaded corner (WNS, TNS), the worst paths, electrical checks,
# on the parasitics given (placement, grt, rcx).
proc ssu_report_timing {stage {parasitics placement}} {
  ssu_parasitics $parasitics
  set corners [expr {[llength [sta::scenes]] < 2 ? {SS} : [sta::scenes]}]
  ssu_figure $stage parasitics $::ssu_parasitics_kind
  ssu_figure $stage setup_wns_ps [format %.1f [ssu_corner_slack SS max]]
  ssu_figure $stage setup_tns_ps [format %.1f [ssu_corner_tns SS max]]
  foreach c $corners {
    set tag [expr {$c eq "SS" ? "" : "_$c"}]
    ssu_figure $stage hold_wns${tag}_ps [format %.1f [ssu_corner_slack $c min]]
    ssu_figure $stage hold_tns${tag}_ps [format %.1f [ssu_corner_tns $c min]]
  }
  set scn [expr {[llength [sta::scenes]] < 2 ? {} : {-scenes SS}}]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded {*}$scn \
    -fields {slew capacitance fanout} -digits 1 > [ssu_rpt $stage setup_paths]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > [ssu_rpt $stage hold_paths]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [ssu_rpt $stage electrical]
  report_tns > [ssu_rpt $stage tns]
  report_worst_slack -max >> [ssu_rpt $stage tns]
  report_worst_slack -min >> [ssu_rpt $stage tns]
}

# Clock tree: latency and skew over the registers (propagated clocks), and the tree's buffers.
proc ssu_report_clock {stage} {
  report_clock_skew -digits 1 > [ssu_rpt $stage clock_skew]
  report_clock_latency -include_internal_latency -digits 1 > [ssu_rpt $stage clock_latency]
  set corners [expr {[llength [sta::scenes]] < 2 ? {{}} : [sta::scenes]}]
  foreach clk [all_clocks] {
    foreach c $corners {
      set tag [expr {$c eq "" ? "" : "_$c"}]
      ssu_figure $stage mean_latency_[get_name $clk]${tag}_ps [format %.1f [mean_clock_arrival [get_name $clk] $c]]
    }
  }
}

# Cell counts with and without buffers and taps, flavours, areas and utilisation
# (cells, taps and macros over the core, as sign-off counts it).
proc ssu_report_cells {stage} {
  set block [ord::get_db_block]
  array set n {all 0 taps 0 buffers 0 macros 0 R 0 L 0 SL 0 seq 0 icg 0}
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    set a [expr {[ssu_um [$m getWidth]] * [ssu_um [$m getHeight]]}]
    set name [$m getName]
    if {[$m isBlock]} { incr n(macros); set macro_area [expr {$macro_area + $a}]; continue }
    if {[$m getType] eq "CORE_WELLTAP"} { incr n(taps); set tap_area [expr {$tap_area + $a}]; continue }
    # filler cells are no cells of the design (nor of sign-off's count)
    if {[$m getType] eq "CORE_SPACER"} continue
    incr n(all)
    set cell_area [expr {$cell_area + $a}]
    if {[regexp {^(BUF|HB)} $name]} { incr n(buffers) }
    if {[regexp {^(SDF|DFF)} $name]} { incr n(seq) }
    if {[regexp {^ICG} $name]} { incr n(icg) }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { incr n($vt) }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ssu_um [$core dx]] * [ssu_um [$core dy]]}]
  set die [$block getDieArea]
  ssu_figure $stage die_um [format "%.3f x %.3f" [ssu_um [$die dx]] [ssu_um [$die dy]]]
  ssu_figure $stage core_area_um2 [format %.1f $core_area]
  ssu_figure $stage cells $n(all)
  ssu_figure $stage cells_without_buffers [expr {$n(all) - $n(buffers)}]
  ssu_figure $stage buffers $n(buffers)
  ssu_figure $stage taps $n(taps)
  ssu_figure $stage macros $n(macros)
  ssu_figure $stage flops $n(seq)
  ssu_figure $stage clock_gates $n(icg)
  foreach vt {R L SL} {
    ssu_figure $stage cells_vt_$vt "$n($vt) ([format %.1f [expr {$n(all) ? 100.0 * $n($vt) / $n(all) : 0}]]%)"
  }
  ssu_figure $stage cell_area_um2 [format %.1f $cell_area]
  ssu_figure $stage tap_area_um2 [format %.1f $tap_area]
  ssu_figure $stage macro_area_um2 [format %.1f $macro_area]
  ssu_figure $stage utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  report_cell_usage -verbose -file [ssu_rpt $stage cell_usage]
}

# Global-route settings: signal layers M2 to the level's top layer (requirements 7), clocks from M4,
# and the platform's 25% capacity adjustment (its fastroute.tcl).
proc ssu_global_route_setup {max_layer} {
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer 0.25
}

# Every report of a stage with a clock tree: timing, clock, sink latencies, cells, Vt mix.
proc ssu_report_stage {stage parasitics} {
  ssu_report_timing $stage $parasitics
  ssu_report_clock $stage
  ssu_report_clock_sinks $stage
  ssu_report_cells $stage
  set pct [ssu_slvt_pct]
  ssu_figure $stage slvt_pct [format %.1f $pct]
  if {$pct > 32.0} { puts "ssu: WARNING: SLVT at [format %.1f $pct]% of cells, over the 32% allowed (Exit)" }
}
