# Routing, fill and stream-out helpers (requirements 7: slices M1-M6, top M1-M7, M8-M9 power only).

# Global route with the flow's layer settings (ssu_global_route_setup). Without
# -allow_congestion the router stops with an error where it can't remove overflow (its
# congestion report then names the places): returns 1 then, else 0.
proc ssu_global_route {stage max_layer} {
  ssu_global_route_setup $max_layer
  set over [catch {global_route -congestion_report_file [ssu_rpt $stage congestion] -verbose} err]
  if {$over} { puts "ssu: global route: $err" }
  ssu_figure $stage grt_overflow [expr {$over ? "yes" : "none"}]
  return $over
}

# Repair at global route: slew, setup and hold on global-route parasitics, then legal placement
# and the changed nets routed again (global_route -start/-end_incremental, as the stock flow).
proc ssu_repair_at_grt {} {
  global_route -start_incremental
  ssu_repair_timing grt
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file [ssu_rpt $::ssu_stage congestion_incr]
}

# Antenna check by the technology LEF's rules (ASAP7's has none, so nothing can be repaired:
# signoff help layout); the count is a figure.
proc ssu_check_antennas {stage} {
  check_antennas -report_file [ssu_rpt $stage antenna]
  set n 0
  if {[file exists [ssu_rpt $stage antenna]]} {
    set h [open [ssu_rpt $stage antenna]]
    while {[gets $h line] >= 0} { if {[regexp {^\s*Net:} $line]} { incr n } }
    close $h
  }
  ssu_figure $stage antenna_nets $n
}

# Detailed route on the layers set for global routing (M2 to the level's top layer); the router's
# DRC report and its marker count.
proc ssu_detailed_route {stage max_layer} {
  set drc [ssu_rpt $stage drc]
  detailed_route -output_drc $drc -verbose 1
  ssu_figure $stage router_drc_markers [ssu_drc_count $drc]
}

# Markers in the router's DRC report. The router writes the report at every run, empty when clean:
# a missing report, or a non-empty one without a marker line that this reads, is an error, never 0
# (record 018). make check-drc-count shows
# this failing on a missing and on an unreadable report.
proc ssu_drc_count {file} {
  if {![file exists $file]} { error "ssu_drc_count: no DRC report $file" }
  set n 0
  set lines 0
  set h [open $file]
  while {[gets $h line] >= 0} {
    if {[string trim $line] ne ""} { incr lines }
    if {[string match "violation type:*" [string trim $line]]} { incr n }
  }
  close $h
  if {$lines > 0 && $n == 0} { error "ssu_drc_count: $file has $lines lines and no marker that this reads" }
  return $n
}

# Fill every row (signoff help decks, ASAP7: "fill every row and keep the taps"): plain filler
# cells only, since decap cells added after routing can break spacing to wires (signoff help layout).
set ::ssu_fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
proc ssu_fill {} {
  filler_placement $::ssu_fill_masters
  ssu_pdn_nets
  check_placement
}

# Routed wire length of signal and clock nets (the router's report, per layer) into the reports.
proc ssu_report_wires {stage} {
  report_wire_length -detailed_route -summary -file [ssu_rpt $stage wire_length]
}

# ---- ECO on a routed database (closing notes, ECOs) ----
# Parasitics for an ECO round: sign-off's extracted SPEF of each loaded corner where a sign-off run
# left them (build/signoff/NAME/parasitics/CORNER.spef, same database), else our own extraction.
proc ssu_eco_parasitics {signoff_dir} {
  set corners [sta::scenes]
  set found 1
  foreach c $corners { if {![file exists $signoff_dir/parasitics/$c.spef]} { set found 0 } }
  if {$found} {
    foreach c $corners {
      if {[llength $corners] < 2} { read_spef $signoff_dir/parasitics/$c.spef } else { read_spef -corner $c $signoff_dir/parasitics/$c.spef }
    }
    set ::ssu_parasitics_kind signoff_spef
    return "sign-off SPEF ($signoff_dir/parasitics)"
  }
  ssu_parasitics rcx
  return "own extraction (no sign-off SPEF in $signoff_dir/parasitics)"
}

# Signature of every signal net: its pins and their instances' places. Nets whose signature
# changes in the ECO lose their wires and are routed again.
proc ssu_net_signatures {} {
  set sig {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach it [$net getITerms] {
      set i [$it getInst]
      lappend pins "[$i getName]/[[$it getMTerm] getName]@[$i getLocation]/[[$i getMaster] getName]"
    }
    dict set sig [$net getName] [lsort $pins]
  }
  return $sig
}

# Cells kept in place around detailed_placement in an ECO: every placed cell LOCKED, so that only
# new and resized cells move (closing notes, ECOs); set back to PLACED after.
proc ssu_lock_cells {lock} {
  foreach inst [[ord::get_db_block] getInsts] {
    set st [$inst getPlacementStatus]
    if {$lock && $st eq "PLACED"} { $inst setPlacementStatus LOCKED }
    if {!$lock && $st eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# Destroy the wires of nets whose signature changed; returns their count.
proc ssu_unroute_changed {before} {
  set after [ssu_net_signatures]
  set block [ord::get_db_block]
  set n 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set w [$net getWire]
    if {$w ne "NULL"} { odb::dbWire_destroy $w }
    incr n
  }
  return $n
}
