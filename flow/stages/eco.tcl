# Stage 7_eco: the last setup and hold violations repaired on the routed, filled database
# (6_final), on our own extraction of its wires that stage 6_final wrote (6_final.spef, the
# platform's rules; within 2 ps of sign-off's SPEF on the first routed slice: -19.7 ps against
# -17.9 ps). The SPEF is read, not extracted again here: extract_parasitics drops the router's
# patches from the database in memory (signoff help layout), which is written after the ECO.
# Setup by Vt swaps of our own (no new wires); hold by the resizer's buffers where hold misses,
# which alone move, their nets and their neighbours' routed again; fill again. Writes 7_eco
# (database, SDC, DEF, netlist, SPEF), the final database. With nothing to repair it passes
# 6_final through.
source flow/lib/common.tcl
# Fillers of every Vt flavour: a filler must match its neighbours' implant (DPL-0050, "no fillers
# found for LVTN", with the RVT fillers alone; first slice 6_final).
set ::ssu_fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Setup margin of the ECO (ps): the parasitics are extracted, not estimated, so the placement
# margin (the block's eco.tcl, 20 ps) is not needed; 5 ps covers our extraction against sign-off's.
set ::ssu_eco_setup_margin 5

# Setup by Vt swaps of our own: on the worst path at SS, the cell with the largest stage delay that
# has a faster flavour (R to L, L to SL) is swapped, and again until the worst slack meets the
# margin or no cell is left to swap. The flavours share one footprint and pin geometry (the kit's
# three cell LEFs), so the wires stay as routed and only the GDS changes (signoff help closing,
# ASAP7: "swapMaster between flavors on a routed database needs no new routing"). The resizer is not
# used for setup here: on the routed slice it stopped with signal 11 (grt::GlobalRouter::addDirtyNet
# from odb::dbInst::swapMaster, the global router holding no routes) and, after a fresh global route
# that skips routed nets, with RSZ-0074 (logs/7_eco.log, commit 7170fc2 and scratch runs).
proc ssu_eco_vt_swap {margin max_swaps} {
  set n 0
  while {$n < $max_swaps} {
    set ws [ssu_corner_slack SS max]
    if {$ws >= $margin} break
    set best ""
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set best [ssu_eco_path_candidate $path]
      if {$best ne ""} break
    }
    if {$best eq ""} {
      puts "ssu: eco: no cell left to swap on the 50 worst paths (worst [format %.1f $ws] ps)"
      break
    }
    lassign $best inst next d
    set from [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */$next] 0]
    incr n
    puts "ssu: eco: [get_full_name $inst] $from -> $next (stage [format %.1f $d] ps; worst slack was [format %.1f $ws] ps)"
  }
  return $n
}

# On one path: the cell with the largest stage delay that has a faster flavour; failing that, the
# capturing flop (a faster flavour sets up sooner). Returns {inst next_cell delay} or "".
proc ssu_eco_path_candidate {path} {
  set best ""
  set bestd -1
  set prev ""
  foreach pt [get_property $path points] {
    set pin [get_property $pt pin]
    set at [get_property $pt arrival]
    if {$prev ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set next [ssu_eco_faster [get_property $inst ref_name]]
      if {$next ne "" && $at - $prev > $bestd} {
        set bestd [expr {$at - $prev}]
        set best [list $inst $next $bestd]
      }
    }
    set prev $at
  }
  if {$best eq ""} {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      set inst [get_cells -of_objects $end]
      set next [ssu_eco_faster [get_property $inst ref_name]]
      if {$next ne ""} { set best [list $inst $next 0.0] }
    }
  }
  return $best
}

# The next faster flavour of a kit cell, or "" (SLVT, or no such cell, or a macro).
proc ssu_eco_faster {cell} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base vt]} {
    set next ${base}[expr {$vt eq "R" ? "L" : "SL"}]
    if {[get_lib_cells -quiet */$next] ne ""} { return $next }
  }
  return ""
}

# Hold by the resizer's buffers, with the block's hold margin (clock.tcl), only where hold misses
# (below 0 ps at SS or FF): buffers need new wires, which the detailed router may not finish on a
# routed block (DRT-1231 on the slice, sub_data[75]_reg/SE, a pin of no changed net and with no new
# cell within 2 um, after 41 hold buffers for the 5 ps margin at 9.4 ps of FF hold; scratch ECO).
proc ssu_eco_repair {} {
  ssu_allow_slvt
  set n [ssu_eco_vt_swap $::ssu_eco_setup_margin 400]
  ssu_figure 7_eco vt_swaps $n
  ssu_figure 7_eco slew_swaps [ssu_eco_slew_swap 3]
  if {[ssu_corner_slack SS min] < 0.0 || [ssu_corner_slack FF min] < 0.0} {
    repair_timing -hold -hold_margin $::ssu_hold_margin -setup_margin 0
  }
  set pct [ssu_slvt_pct]
  if {$pct > 32.0} { error "ssu_eco_repair: SLVT at [format %.1f $pct]% of cells, over the 32% allowed (Exit)" }
}

# Slew misses on the routed database by Vt swaps of the driving cells (a faster flavour has the
# faster edges; no new wire). Extraction put one slice pin 1.5 ps over the 320 ps limit after the
# global-route repair's 20% margin (sub_data[31]_reg/D; sign-off electrical on the resized slice's
# 7_eco; runs/). Rounds until no miss is left or no driver has a faster flavour; returns the swaps.
proc ssu_eco_slew_swap {rounds} {
  set swaps 0
  for {set r 0} {$r < $rounds} {incr r} {
    set pins [ssu_eco_slew_violators]
    if {![llength $pins]} break
    set done {}
    foreach p $pins {
      set net [get_nets -quiet -of_objects [get_pins $p]]
      if {$net eq ""} { error "ssu_eco_slew_swap: no net at $p" }
      foreach drv [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $drv]
        set name [get_full_name $inst]
        if {$name in $done} continue
        lappend done $name
        set next [ssu_eco_faster [get_property $inst ref_name]]
        if {$next eq ""} { puts "ssu: eco: slew at $p: driver $name has no faster flavour"; continue }
        puts "ssu: eco: slew at $p: $name [get_property $inst ref_name] -> $next"
        replace_cell $inst [lindex [get_lib_cells */$next] 0]
        incr swaps
      }
    }
    if {![llength $done]} break
  }
  set left [llength [ssu_eco_slew_violators]]
  ssu_figure 7_eco slew_misses_left $left
  return $swaps
}

# Pins over their slew limit at the loaded corners, read from report_check_types. A violator line
# that this does not read, or a count that differs from the tool's, is an error.
proc ssu_eco_slew_violators {} {
  set f [ssu_rpt 7_eco slew_scan]
  sta::redirect_file_begin $f
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set h [open $f]
  while {[gets $h line] >= 0} {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      close $h
      error "ssu_eco_slew_violators: unread line in $f: $line"
    }
  }
  close $h
  set pins [lsort -unique $pins]
  set n [sta::max_slew_violation_count]
  if {$n > 0 && ![llength $pins]} { error "ssu_eco_slew_violators: the tool counts $n slew misses, $f lists none" }
  return $pins
}

# Nets whose pins were added, removed or moved (a Vt swap keeps them: no new wire).
proc ssu_eco_signatures {} {
  set sig {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach it [$net getITerms] {
      set i [$it getInst]
      lappend pins "[$i getName]/[[$it getMTerm] getName]@[$i getLocation]"
    }
    dict set sig [$net getName] [lsort $pins]
  }
  return $sig
}
# The wires of every net on the cells beside a new cell (within dx um in its row) are routed again
# too: with only the changed nets unrouted, the detailed router stopped with DRT-1231 (a pin without
# access point: sub_data[75]_reg/SE, beside a hold buffer; scratch ECO of the slice), as the
# closing notes describe for nets that weren't touched.
proc ssu_eco_unroute_neighbours {old_insts dx} {
  set block [ord::get_db_block]
  set d [ssu_dbu $dx]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} continue
    set b [$inst getBBox]
    lappend boxes [list [expr {[$b xMin] - $d}] [$b yMin] [expr {[$b xMax] + $d}] [$b yMax]]
  }
  set n 0
  if {![llength $boxes]} { return 0 }
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set b [$inst getBBox]
    set hit 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} { set hit 1; break }
    }
    if {!$hit} continue
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set w [$net getWire]
      if {$w ne "NULL"} { odb::dbWire_destroy $w; incr n }
    }
  }
  ssu_figure 7_eco rerouted_neighbour_nets $n
  return $n
}

# Detailed route of the nets without wires; where it stops on a pin without access point
# (DRT-1231), that pin's net loses its wires too and the router runs again (signoff help closing,
# asap7: "Destroy those nets' wires too and run it again"), up to tries runs.
proc ssu_eco_detailed_route {tries} {
  set drc [ssu_rpt 7_eco drc]
  for {set t 1} {$t <= $tries} {incr t} {
    set log $::ssu_build/logs/7_eco.detailed_route_$t.log
    # The command as a list: in braces tee ran it unsubstituted and the report went to a file
    # named "$drc" in the working folder (pass A's top ECO; its log reads 0 violations at the end).
    if {![catch {tee -file $log [list detailed_route -output_drc $drc -verbose 1]} err]} {
      if {![file exists $drc]} { error "7_eco: the router wrote no DRC report ($drc)" }
      ssu_figure 7_eco detailed_route_runs $t
      ssu_figure 7_eco router_drc_markers [ssu_drc_count $drc]
      return
    }
    set h [open $log]
    set text [read $h]
    close $h
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} { error "7_eco: detailed route stopped: $err" }
    foreach {all pin} $pins {
      set pin [string map {\\ ""} $pin]
      set k [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$k - 1}]]]
      if {$inst eq "NULL"} { error "7_eco: DRT-1231 on $pin, an instance not found" }
      set net [[$inst findITerm [string range $pin [expr {$k + 1}] end]] getNet]
      puts "ssu: eco: DRT-1231 on $pin: net [$net getName] routed again"
      set w [$net getWire]
      if {$w ne "NULL"} { odb::dbWire_destroy $w }
    }
  }
  error "7_eco: detailed route did not finish in $tries runs"
}

proc ssu_eco_unroute_changed {before} {
  set block [ord::get_db_block]
  set n 0
  dict for {name pins} [ssu_eco_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set w [[$block findNet $name] getWire]
    if {$w ne "NULL"} { odb::dbWire_destroy $w }
    incr n
  }
  return $n
}

ssu_begin 7_eco
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/clock.tcl
ssu_load_db $::ssu_build/6_final.odb {SS FF}
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/6_final.spef }
# The SDC with the tree built is read after the parasitics, as sign-off reads it: the port budgets'
# reference register is then the one that sign-off chooses (read before the SPEF, the top's ECO
# timed scan_out[27] against another register, 14 ps apart; records 033 and 035).
ssu_resource_sdc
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
set changed [expr {$changed + [ssu_eco_unroute_neighbours $old_insts 1.0]}]
ssu_figure 7_eco rerouted_nets $changed
ssu_pdn_nets
if {$changed > 0} {
  if {[ssu_global_route 7_eco $::ssu_max_layer]} { error "7_eco: global route overflows" }
  ssu_eco_detailed_route 3
} else {
  # No net changed: the wires are 6_final's, whose markers the detailed route counted.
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
