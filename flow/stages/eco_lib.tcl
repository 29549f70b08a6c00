# Procedures of stage 7_eco, shared by its two passes: flow/stages/eco.tcl (Vt swaps, hold buffers,
# their routing) and flow/stages/eco_retime.tcl (Vt swaps again on the rerouted, extracted database).
# Fillers of every Vt flavour: a filler must match its neighbours' implant (DPL-0050 with the RVT
# fillers alone, record 006 e).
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
# used for setup here: on the routed slice it stopped (signal 11, then RSZ-0074; record 008).
proc ssu_eco_vt_swap {margin max_swaps} {
  set n 0
  set tries 0
  while {$n < $max_swaps && [incr tries] <= 2 * $max_swaps} {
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
    if {![ssu_eco_swap $inst $next]} continue
    incr n
    puts "ssu: eco: [get_full_name $inst] $from -> $next (stage [format %.1f $d] ps; worst slack was [format %.1f $ws] ps)"
  }
  return $n
}

# One Vt swap. Where a hold floor is set (::ssu_eco_hold_floor, ps; the retime pass, which can add
# no hold buffer), a swap that takes the worst hold slack at SS or FF below the floor, or below
# where it stood if it was lower already, is undone and its cell left out of later choices
# (::ssu_eco_exclude). Returns 1 if the swap stands. (A Vt swap keeps the capacitance limit: the
# kit's AOI21x1 has 23.04 fF in R and L; record 045.)
set ::ssu_eco_exclude {}
proc ssu_eco_swap {inst next} {
  set from [get_property $inst ref_name]
  if {![info exists ::ssu_eco_hold_floor]} {
    replace_cell $inst [lindex [get_lib_cells */$next] 0]
    return 1
  }
  set floor {}
  foreach c {SS FF} { lappend floor [expr {min($::ssu_eco_hold_floor, [ssu_corner_slack $c min])}] }
  replace_cell $inst [lindex [get_lib_cells */$next] 0]
  foreach c {SS FF} f $floor {
    set h [ssu_corner_slack $c min]
    if {$h < $f} {
      replace_cell $inst [lindex [get_lib_cells */$from] 0]
      dict set ::ssu_eco_exclude [get_full_name $inst] 1
      incr ::ssu_eco_reverted
      puts "ssu: eco: [get_full_name $inst] $from -> $next undone: hold at $c [format %.1f $h] ps, floor [format %.1f $f] ps"
      return 0
    }
  }
  return 1
}
set ::ssu_eco_reverted 0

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
      if {[dict exists $::ssu_eco_exclude [get_full_name $inst]]} { set prev $at; continue }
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
      if {[dict exists $::ssu_eco_exclude [get_full_name $inst]]} { return "" }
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

# The repairs in order: capacitance, setup by Vt swaps, useful skew (where the block has a cell for
# it), slew, then hold by buffers only where hold misses (below 0 ps at SS or FF): buffers need new
# wires, which a routed block takes only where few (record 014 a).
proc ssu_eco_repair {} {
  ssu_allow_slvt
  ssu_figure 7_eco cap_buffers [ssu_eco_cap_repair $::ssu_eco_cap_cell 20]
  set n [ssu_eco_vt_swap $::ssu_eco_setup_margin 400]
  ssu_figure 7_eco vt_swaps $n
  if {[dict exists $::ssu_eco_skew_cell $::ssu_block]} {
    set cell [dict get $::ssu_eco_skew_cell $::ssu_block]
    ssu_figure 7_eco clock_delay_cells [ssu_eco_clock_delay $::ssu_eco_setup_margin $cell 8 2]
    ssu_figure 7_eco si_delay_cells $::ssu_eco_si_cells
  }
  ssu_figure 7_eco slew_swaps [ssu_eco_slew_swap 3]
  ssu_figure 7_eco hold_cells [ssu_eco_hold_fix $::ssu_hold_margin $::ssu_eco_hold_cell 6]
  if {[info exists ::ssu_eco_port_hold_margin]} { ssu_figure 7_eco port_hold_cells [ssu_eco_port_hold] }
  set pct [ssu_slvt_pct]
  if {$pct > 32.0} { error "ssu_eco_repair: SLVT at [format %.1f $pct]% of cells, over the 32% allowed (Exit)" }
}

# Hold from the input ports as sign-off's shift mode times it, repaired in the functional mode:
# shift mode times the ports against its own port reference register, which the clock reaches
# later than the functional one, so the same wires read worse there (record 049: scan_in[2] into
# slice 0 at FF, +6.9 ps in func, -19.8 ps in shift, on the slice's derated views). The flow repairs
# in func mode only: during this second hold fix the ports' min input delay is lowered by
# ssu_eco_port_hold_margin (flow/lib/place.tcl, ssu_port_hold_margin), and each endpoint under 0
# is buffered up to ssu_eco_port_hold_target. Returns the buffers added.
proc ssu_eco_port_hold {} {
  set ::ssu_port_hold_margin $::ssu_eco_port_hold_margin
  set ::ssu_port_hold_ports $::ssu_eco_port_hold_ports
  ssu_port_hold_margin 1
  set n [ssu_eco_hold_fix $::ssu_eco_port_hold_target $::ssu_eco_hold_cell 6 ssu_port_hold]
  ssu_port_hold_margin 0
  unset ::ssu_port_hold_margin ::ssu_port_hold_ports
  return $n
}

# Useful skew, where Vt swaps leave a flop's setup under the margin: a delay buffer (cell) on that
# flop's clock pin alone, at most chain buffers in series, while paths from the flop keep the
# margin and hold at its data pin and at its scan input keeps the block's hold margin at every
# loaded corner (a scan input short of it alone gets up to two buffers of its own); else the last
# buffer is taken out again. (signoff help closing: "For useful skew, use insert_buffer
# -load_pins after the tree, one leaf net at a time".) A port path's capture flop on an early leaf
# misses against the port budgets' reference register (uop_ready_reg, record 045).
# The new wires have no parasitics until the retime pass reads the ECO's own extraction. Returns
# the clock buffers that stand; the scan-input buffers that stand are counted in ::ssu_eco_si_cells.
proc ssu_eco_clock_delay {margin cell max_flops chain} {
  set n 0
  set f 0
  set ::ssu_eco_si_cells 0
  set master [lindex [get_lib_cells */$cell] 0]
  if {$master eq ""} { error "ssu_eco_clock_delay: no cell $cell" }
  set block [ord::get_db_block]
  foreach path [find_timing_paths -path_delay max -group_path_count $max_flops -endpoint_path_count 1 \
                  -slack_max $margin] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set inst [get_cells -of_objects $end]
    set name [get_full_name $inst]
    set ck [get_pins -quiet $name/CLK]
    if {$ck eq "" || ![regexp {^S?DF} [get_property $inst ref_name]]} {
      puts "ssu: eco: skew: $name ([get_property $inst ref_name]) is not a kit flop; left"
      continue
    }
    incr f
    set dbinst [ssu_eco_dbinst $inst]
    set loc [list [ssu_um [lindex [$dbinst getLocation] 0]] [ssu_um [lindex [$dbinst getLocation] 1]]]
    for {set k 1} {$k <= $chain} {incr k} {
      set s [get_property $end slack_max]
      if {$s >= $margin} break
      set b ssu_skew_${f}_$k
      set old_net [ssu_eco_buffer_pin $dbinst CLK $master $b $loc]
      set s2 [get_property $end slack_max]
      set launch [get_property $ck slack_max]
      set hold [get_property $end slack_min]
      # The scan input is judged too (the flow times it with scan_en free): the skew comes off the
      # hold of the path from the chain's previous flop, often on the same leaf. Up to two buffers
      # of the same cell on SI alone give it back; they lengthen only a shift path (record 045).
      set si_bufs {}
      set si_hold [ssu_eco_si_hold $name]
      while {$si_hold < $::ssu_hold_margin && [llength $si_bufs] < 2} {
        set sb ssu_skew_${f}_${k}_si[llength $si_bufs]
        lappend si_bufs [list $sb [ssu_eco_buffer_pin $dbinst SI $master $sb $loc]]
        set si_hold [ssu_eco_si_hold $name]
      }
      if {$launch < $margin || $hold < $::ssu_hold_margin || $si_hold < $::ssu_hold_margin || $s2 <= $s} {
        foreach sbuf [lreverse $si_bufs] { ssu_eco_unbuffer_pin $dbinst SI {*}$sbuf }
        ssu_eco_unbuffer_pin $dbinst CLK $b $old_net
        puts "ssu: eco: skew: $name: buffer $k taken out (setup [format %.1f $s2], launch [format %.1f $launch], hold [format %.1f $hold], SI hold [format %.1f $si_hold] ps with [llength $si_bufs] SI buffers)"
        break
      }
      incr n
      incr ::ssu_eco_si_cells [llength $si_bufs]
      puts "ssu: eco: skew: $name: $cell on its clock ($b): setup [format %.1f $s] -> [format %.1f $s2] ps, launch [format %.1f $launch], hold [format %.1f $hold], SI hold [format %.1f $si_hold] ps with [llength $si_bufs] SI buffers"
    }
  }
  return $n
}

# Hold on the routed database: only the endpoints that miss hold (below 0 ps at SS or FF) get
# delay, each up to the block's hold margin, by buffers (cell) on the endpoint pin alone, at most
# max a pin, each kept while the pin's setup slack stays at 0 ps or more. Endpoints between 0 ps
# and the margin stay as routed, as they do when nothing misses. The resizer's hold repair, which
# this replaces, took every endpoint under the margin once one missed, and its 403 buffers left the
# detailed route unfinished (record 047 a). A port, or a pin still short after max buffers, is
# printed and counted in the figure hold_left. Returns the buffers that stand.
set ::ssu_eco_hold_cell BUFx2_ASAP7_75t_R
proc ssu_eco_hold_fix {margin cell max {prefix ssu_hold}} {
  set master [lindex [get_lib_cells */$cell] 0]
  if {$master eq ""} { error "ssu_eco_hold_fix: no cell $cell" }
  set block [ord::get_db_block]
  set ends {}
  foreach c {SS FF} {
    foreach path [find_timing_paths -path_delay min -corner $c -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set e [get_property $path endpoint]
      dict set ends [get_full_name $e] $e
    }
  }
  set n 0
  set left 0
  foreach name [lsort [dict keys $ends]] {
    set pin [dict get $ends $name]
    if {[get_property $pin is_port]} {
      puts "ssu: eco: hold: $name is a port; left"
      incr left
      continue
    }
    set pname [get_property $pin lib_pin_name]
    set dbinst [ssu_eco_dbinst [get_cells -of_objects $pin]]
    set loc [ssu_eco_pin_loc $dbinst $pname]
    set h0 [get_property $pin slack_min]
    for {set k 1} {$k <= $max} {incr k} {
      set h [get_property $pin slack_min]
      if {$h >= $margin} break
      set s [get_property $pin slack_max]
      set b ${prefix}_${n}
      set old_net [ssu_eco_buffer_pin $dbinst $pname $master $b $loc]
      set s2 [get_property $pin slack_max]
      if {$s2 < 0.0 && $s2 < $s} {
        ssu_eco_unbuffer_pin $dbinst $pname $b $old_net
        break
      }
      incr n
    }
    set h [get_property $pin slack_min]
    puts "ssu: eco: hold: $name: [format %.1f $h0] -> [format %.1f $h] ps, setup [format %.1f [get_property $pin slack_max]] ps"
    if {$h < 0.0} { incr left }
  }
  ssu_figure 7_eco [expr {$prefix eq "ssu_hold" ? "hold_left" : "${prefix}_left"}] $left
  return $n
}

# The database instance of a timer's instance: the database holds brackets escaped with a
# backslash (g_addr_q\[0\].u_addr_q.size_i\[12\]_reg), the timer's names are bare, so findInst
# on a printed name finds nothing there.
proc ssu_eco_dbinst {sta_inst} {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {$inst eq "NULL" || $inst eq ""} { error "ssu_eco_dbinst: no instance [get_full_name $sta_inst]" }
  return $inst
}

# Hold slack at a flop's scan input, or a large figure where it has none.
proc ssu_eco_si_hold {name} {
  set si [get_pins -quiet $name/SI]
  if {$si eq ""} { return 1e9 }
  return [get_property $si slack_min]
}

# A buffer (master) named b at loc (um) that drives the pin alone; returns the pin's old net.
# Where a buffer for one pin goes: at the pin. A slice's pins lie on its edge, up to about 270 um
# from the instance's origin: the input-port pass's buffers, placed at the slices' origins, drove
# stages of 100-130 ps at SS after routing and took setup to -148.7 ps (record 051 e).
proc ssu_eco_pin_loc {dbinst pname} {
  lassign [[$dbinst findITerm $pname] getAvgXY] ok x y
  if {!$ok} { error "ssu_eco_pin_loc: [$dbinst getName]/$pname has no shape" }
  return [list [ssu_um $x] [ssu_um $y]]
}

proc ssu_eco_buffer_pin {dbinst pin master b loc} {
  set old_net [[$dbinst findITerm $pin] getNet]
  insert_buffer -buffer_cell $master -net [get_nets [$old_net getName]] \
    -load_pins [get_pins [$dbinst getName]/$pin] -buffer_name $b -net_name ${b}_net -location $loc
  return $old_net
}

# Takes out the buffer b of ssu_eco_buffer_pin by hand: remove_buffers with a name that matches
# nothing strips every buffer, the clock tree's too (signoff help closing).
proc ssu_eco_unbuffer_pin {dbinst pin b old_net} {
  set block [ord::get_db_block]
  set new_net [[$dbinst findITerm $pin] getNet]
  [$dbinst findITerm $pin] disconnect
  [$dbinst findITerm $pin] connect $old_net
  odb::dbInst_destroy [$block findInst $b]
  odb::dbNet_destroy $new_net
}

# The cell of ssu_eco_clock_delay, by block; a block without an entry gets no useful skew. Set here,
# not in the block's eco.tcl, which placement and the tree read too. ssu_top: BUFx2 R, about 30 ps at
# SS with one clock pin as load (the clock trim's table, flow/ssu_top/clock.tcl; record 045).
# ssu_slice: none (its sign-off passes, record 044).
set ::ssu_eco_skew_cell {ssu_top BUFx2_ASAP7_75t_R}

# Capacitance misses on the routed database: a buffer (cell) at the driver takes over the net's
# loads, so the driver sees only the buffer's input pin; its new wires are routed with the stage's
# other new cells, and the Vt swaps that follow see its delay. The worst pin is read from
# report_check_types -max_capacitance without -violators: with -violators, and in
# sta::max_capacitance_violation_count, the tool listed none where the full report showed a miss
# (record 045). A row that this does not read is an error. Up to max buffers; returns the buffers
# put in. The retime pass reads the worst pin again on the new extraction.
set ::ssu_eco_cap_cell BUFx4f_ASAP7_75t_R
proc ssu_eco_cap_repair {cell max} {
  set master [lindex [get_lib_cells */$cell] 0]
  if {$master eq ""} { error "ssu_eco_cap_repair: no cell $cell" }
  set block [ord::get_db_block]
  set done {}
  for {set n 0} {$n < $max} {incr n} {
    lassign [ssu_eco_cap_worst] pin limit cap
    if {$pin eq "" || $cap <= $limit} break
    # The read SPEF keeps the old wire on the driver's net until the retime pass reads the
    # stage's own extraction: a pin buffered once still reads over, and hides the next one.
    if {$pin in $done} {
      puts "ssu: eco: capacitance at $pin reads over until the wires are extracted again; later pins, if any, wait for sign-off"
      break
    }
    lappend done $pin
    set drv [get_pins $pin]
    set net [get_nets -of_objects $drv]
    set loc [[$block findInst [get_full_name [get_cells -of_objects $drv]]] getLocation]
    set b ssu_cap_$n
    insert_buffer -buffer_cell $master -net $net -buffer_name $b -net_name ${b}_net \
      -location [list [ssu_um [lindex $loc 0]] [ssu_um [lindex $loc 1]]]
    puts "ssu: eco: capacitance at $pin: $cap fF on $limit fF; $cell $b takes its loads"
  }
  return $n
}
proc ssu_eco_cap_worst {} {
  set f [ssu_rpt 7_eco cap_scan]
  sta::redirect_file_begin $f
  report_check_types -max_capacitance
  sta::redirect_file_end
  set h [open $f]
  set text [read $h]
  close $h
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin limit cap]} {
      return [list $pin $limit $cap]
    }
    if {[string match *VIOLATED* $line] || [string match *(MET)* $line]} {
      error "ssu_eco_cap_worst: unread line in $f: $line"
    }
  }
  if {[string match "*max capacitance*" $text]} { error "ssu_eco_cap_worst: no pin read in $f" }
  return {}
}

# Slew misses on the routed database by Vt swaps of the driving cells (a faster flavour has the
# faster edges; no new wire): extraction put a slice pin over the 320 ps limit after the
# global-route repair's margin (record 025). Rounds until no miss is left or no driver has a faster
# flavour; returns the swaps.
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
        set from [get_property $inst ref_name]
        if {![ssu_eco_swap $inst $next]} continue
        puts "ssu: eco: slew at $p: $name $from -> $next"
        incr swaps
      }
    }
    if {![llength $done]} break
  }
  set left [llength [ssu_eco_slew_violators]]
  ssu_figure 7_eco slew_misses_left $left
  return $swaps
}

# Pins over their slew limit less the ECO's margin at the loaded corners, read from
# report_check_types. A violator line that this does not read, or a count that differs from the
# tool's, is an error. The margin: on the top, _48370_/B2 read 267.9 ps on 6_final's wires and
# 319.5 ps after 7_eco's reroute and swaps, 0.5 ps under the kit's 320 ps (record 049): the swaps
# stopped at the limit itself. 16 ps is 5% of it.
set ::ssu_eco_slew_limit_ps 320
set ::ssu_eco_slew_margin_ps 16
proc ssu_eco_slew_violators {} {
  set_max_transition [expr {$::ssu_eco_slew_limit_ps - $::ssu_eco_slew_margin_ps}] [current_design]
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
# Names of the nets whose signature changed (ssu_eco_signatures before the repair).
proc ssu_eco_changed_nets {before} {
  set nets {}
  dict for {name pins} [ssu_eco_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend nets $name
  }
  return $nets
}

# Destroys the wires of the nets named; returns how many had wires.
proc ssu_eco_unroute {names} {
  set block [ord::get_db_block]
  set n 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ssu_eco_unroute: no net $name" }
    set w [$net getWire]
    if {$w ne "NULL"} { odb::dbWire_destroy $w; incr n }
  }
  return $n
}

# Every wire of the block but the grid's destroyed: the last fallback of ssu_eco_route, which routes
# the whole block again from a new global route, as 5_route does (release run of fa9a4d9: 1 h 49
# min, 31.3 GB; record 048 d). Returns the nets unrouted here.
proc ssu_eco_unroute_all {} {
  set n 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set w [$net getWire]
    if {$w ne "NULL"} { odb::dbWire_destroy $w; incr n }
  }
  return $n
}

# Nets whose wire ends (truncated, as the router splits wires at its worker boxes) exactly on a
# worker edge of the router's incremental passes, inside a pin of the same net that crosses that
# edge. A detailed route of a routed block passes over every worker in its first passes (offsets
# 0, -2 and -5 gcells of 7-gcell workers) and takes in each routed net at its pins there; at such
# a pin the wire's end puts the pin in the worker on one side of the edge while its access points
# lie on the other, and the router stops (DRT-1231). On 6_final of the release run of 3929f3e
# exactly three pins are so: u_uop_buf.a_q[32]_reg/D (offset -2; the stop of record 048 a),
# u_merge_plan.rec_c_q[45]_reg/SI (offset -5; the stop of record 047 a) and lw_data[171]_reg/SI
# (record 050). Their nets are routed again from their guides in the first pass.
proc ssu_eco_edge_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set step [lindex [$grid getGridX] 1]
  set x0 [lindex [$grid getGridX] 0]
  set y0 [lindex [$grid getGridY] 0]
  set nets {}
  set dec [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $dec begin $wire
    set layer ""
    while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
        set layer [$dec getLayer]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$dec getPoint_ext] x y ext
        if {$ext != 0} continue
        set ex [ssu_eco_on_edge [expr {$x - $x0}] $step]
        set ey [ssu_eco_on_edge [expr {$y - $y0}] $step]
        if {($ex || $ey) && [ssu_eco_pin_across $net $layer $x $y $ex $ey]} {
          lappend nets [$net getName]
          break
        }
      }
    }
  }
  return $nets
}

# 1 where c (dbu from the gcell grid's origin) is an edge of a worker of 7 gcells at offset 0, -2
# or -5 gcells (the router's first three passes).
proc ssu_eco_on_edge {c step} {
  if {$c % $step} { return 0 }
  return [expr {(($c / $step) % 7) in {0 5 2}}]
}

# 1 where a standard cell's pin of net on layer holds (x, y) and crosses the edge through it (ex:
# the vertical line x, ey: the horizontal line y).
proc ssu_eco_pin_across {net layer x y ex ey} {
  foreach it [$net getITerms] {
    set inst [$it getInst]
    set m [$inst getMaster]
    # A block's pin (a slice's) has its access point where the wire meets it, on the edge itself.
    if {[$m isBlock]} continue
    lassign [$inst getLocation] ix iy
    set w [$m getWidth]
    set h [$m getHeight]
    set o [$inst getOrient]
    foreach mpin [[$it getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        lassign [ssu_eco_place_box $o $ix $iy $w $h [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          x1 y1 x2 y2
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
        if {($ex && $x > $x1 && $x < $x2) || ($ey && $y > $y1 && $y < $y2)} {
          puts "ssu: eco: [$net getName]: wire end ($x $y) on a worker edge in [$inst getName]/[[$it getMTerm] getName]"
          return 1
        }
      }
    }
  }
  return 0
}

# A master's box placed at (ix, iy), the instance's lower left, in orientation o (rows: R0, MX).
proc ssu_eco_place_box {o ix iy w h a b c d} {
  switch $o {
    R0 { return [list [expr {$ix + $a}] [expr {$iy + $b}] [expr {$ix + $c}] [expr {$iy + $d}]] }
    MX { return [list [expr {$ix + $a}] [expr {$iy + $h - $d}] [expr {$ix + $c}] [expr {$iy + $h - $b}]] }
    MY { return [list [expr {$ix + $w - $c}] [expr {$iy + $b}] [expr {$ix + $w - $a}] [expr {$iy + $d}]] }
    R180 { return [list [expr {$ix + $w - $c}] [expr {$iy + $h - $d}] [expr {$ix + $w - $a}] [expr {$iy + $h - $b}]] }
    default { error "ssu_eco_place_box: orientation $o" }
  }
}

# Guides held by the nets not named (the global route must leave them as 6_final has them).
proc ssu_eco_guides_except {names} {
  set skip {}
  foreach name $names { dict set skip $name 1 }
  set n 0
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $skip [$net getName]]} continue
    incr n [llength [$net getGuides]]
  }
  return $n
}

# Routes the changed nets again and returns the routed database's path. Only their wires are
# destroyed, and those of the nets of ssu_eco_edge_nets; the global route gives them guides and
# leaves every routed net's guides as they were (checked: guides_changed_elsewhere). The detailed
# route runs in an OpenROAD process of its own
# (ssu_eco_route_run), so each run starts from a new router state: run again in the process that
# stopped, the router kept the stopped run's markers (its log began at 257 of them) and stood at
# 365 (record 048 a). Where a run stops on a pin without access point (DRT-1231), every net of
# that pin's instance loses its wires too and a new process routes again (signoff help closing,
# asap7), up to tries runs. Where no run ends at 0 markers, the whole block is routed again from
# a new global route, as the last fallback (figure whole_block_route).
proc ssu_eco_route {nets} {
  set edge [ssu_eco_edge_nets]
  ssu_figure 7_eco edge_nets [llength $edge]
  set nets [lsort -unique [concat $nets $edge]]
  ssu_eco_unroute $nets
  set kept [ssu_eco_guides_except $nets]
  if {[ssu_global_route 7_eco $::ssu_max_layer]} { error "7_eco: global route overflows" }
  ssu_figure 7_eco guides_changed_elsewhere [expr {[ssu_eco_guides_except $nets] - $kept}]
  set tries 3
  for {set t 1} {$t <= $tries} {incr t} {
    lassign [ssu_eco_route_run $t] status pins
    if {$status eq "clean"} {
      ssu_figure 7_eco rerouted_nets [llength $nets]
      ssu_figure 7_eco whole_block_route 0
      return [ssu_eco_route_db $t]
    }
    if {$status ne "access"} break
    set nets [lsort -unique [concat $nets [ssu_eco_access_nets $pins]]]
    ssu_eco_unroute $nets
  }
  puts "ssu: eco: the changed nets did not route clean; the whole block is routed again"
  ssu_figure 7_eco rerouted_nets [expr {[llength $nets] + [ssu_eco_unroute_all]}]
  ssu_figure 7_eco whole_block_route 1
  if {[ssu_global_route 7_eco $::ssu_max_layer]} { error "7_eco: global route overflows" }
  lassign [ssu_eco_route_run whole] status pins
  if {$status ne "clean"} { puts "ssu: eco: the whole block's route ended $status; its markers are the figure" }
  return [ssu_eco_route_db whole]
}

proc ssu_eco_route_db {run} { return $::ssu_build/7_eco.route_$run.odb }

# One detailed route of the database as it stands, in a new OpenROAD process
# (flow/stages/eco_route.tcl). Returns {clean ""}, {markers ""} (finished with markers) or
# {access pins} (stopped on DRT-1231); the run's figures are the markers after each of the
# router's passes (route_markers_run_RUN) and at its end.
proc ssu_eco_route_run {run} {
  set in $::ssu_build/7_eco.route_in.odb
  set log $::ssu_build/logs/7_eco.detailed_route_$run.log
  file mkdir $::ssu_build/logs
  write_db $in
  set ::env(SSU_ECO_STEP) route
  set ::env(SSU_ECO_IN) $in
  set ::env(SSU_ECO_OUT) [ssu_eco_route_db $run]
  set ::env(SSU_ECO_RUN) $run
  set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit flow/stages/eco_route.tcl >& $log}]
  set h [open $log]
  set text [read $h]
  close $h
  set passes [regexp -all -inline {Number of violations = (\d+)} $text]
  set counts {}
  foreach {all n} $passes { lappend counts $n }
  ssu_figure 7_eco route_markers_run_$run [expr {[llength $counts] ? [join $counts ,] : "none"}]
  set pins {}
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { lappend pins $pin }
  if {[llength $pins]} {
    puts "ssu: eco: run $run stopped on DRT-1231 at [join $pins {, }]"
    return [list access $pins]
  }
  # A run that ends otherwise (a crash, a kill) is no routing result: the stage stops (in scratch,
  # a run killed by hand sent the stage on to the whole-block route; record 050).
  if {$failed || ![file exists [ssu_eco_route_db $run]]} {
    error "7_eco: detailed route run $run failed; the end of $log:\n[join [lrange [split $text \n] end-20 end] \n]"
  }
  set n [ssu_drc_count [ssu_rpt 7_eco drc]]
  ssu_figure 7_eco router_drc_markers $n
  return [list [expr {$n == 0 ? "clean" : "markers"}] ""]
}

# The signal nets of the instances of the pins that DRT-1231 named. The router prints the name
# as the database holds it, brackets escaped (u_pack.seg_q\[250\]_reg/SE, record 040): that name
# first, then the name unescaped.
proc ssu_eco_access_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin $pins {
    set iname [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $iname]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $iname]] }
    if {$inst eq "NULL"} { error "7_eco: DRT-1231 on $pin, an instance not found" }
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets [$net getName]
    }
  }
  puts "ssu: eco: DRT-1231: nets routed again: [join $nets {, }]"
  ssu_figure 7_eco access_retry_nets [llength $nets]
  return $nets
}

# The stage's closing steps on the database in memory: cell figures, fill, the final database,
# DEF, netlist and SDC, then extraction, timing, clock and scan reports.
proc ssu_eco_finish {} {
  ssu_report_cells 7_eco
  ssu_figure 7_eco slvt_pct [format %.1f [ssu_slvt_pct]]
  ssu_fill
  ssu_end 7_eco
  write_def $::ssu_build/7_eco.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $::ssu_fill_masters] $::ssu_build/7_eco.v
  ssu_report_timing_extracted 7_eco
  ssu_report_clock 7_eco
  ssu_report_clock_sinks 7_eco
  ssu_scan_trace $::ssu_scan_chains $::ssu_scan_first $::ssu_build/reports/scan_chains.txt $::ssu_build/7_eco.odb
}

# The closing steps on the routed database, in a new OpenROAD process: this process holds the
# database from before the route.
proc ssu_eco_finish_apart {db} {
  set ::env(SSU_ECO_STEP) finish
  set ::env(SSU_ECO_IN) $db
  set log $::ssu_build/logs/7_eco.finish.log
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit flow/stages/eco_route.tcl >& $log}]} {
    set h [open $log]
    set text [read $h]
    close $h
    error "7_eco: the closing steps failed; the end of $log:\n[join [lrange [split $text \n] end-30 end] \n]"
  }
  puts "ssu: eco: closing steps in $log"
  file delete $::ssu_build/7_eco.route_in.odb $db
}
