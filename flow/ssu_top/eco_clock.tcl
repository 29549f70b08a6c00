# ssu_top: the clock window, set on the routed database (stage 7_eco, before the repairs; sourced by
# flow/stages/eco.tcl where a block has this file).
#
# Core-clock skew is at most 100 ps over every register clock pin of the hierarchy, each pin's arrival
# taken midway between its early and late arrival (requirements, Exit; specification 10.10). The tree
# of 4_cts balances the top's leaves on their late (derated) arrivals against the slices' clk pins plus
# the slices' published insertion delay, which is nominal; on the routed result the top's earliest
# leaves came out 118.2 ps (SS) and 104.1 ps (FF) before the slices' latest sinks (the run of d5db0f0,
# own flat check: the top's flops from 761.5 ps, slice 4's SRAM clock pins to 879.7 ps at SS;
# record 053 m). Here the window is measured the flat check's way, and every leaf of the top (a
# buffer whose net drives registers only) with a sink earlier than the window's low edge gets a delay
# buffer ahead of its driver, as the 4_cts trim pads (top_pad), until its earliest sink is inside.
# Padding the top's early leaves moves no port path into a slice; taking the slices' chain out
# instead (they come about 40 ps earlier at SS) left lane_valid into the slices at -28.8 ps setup on
# 6_final (record 054 a).
#
# Sinks. The top's: every register clock pin of the top (flops and latches), mid arrival at the
# corner. A slice's: its clk pin's mid arrival plus the slice view's min and max clock tree path at
# that corner plus top_window_view_late (early): the flat check read the slices' sinks that much
# after what the pin and the view give (run of d5db0f0: latest sink 15.7 ps (SS) and 7.5 ps (FF)
# after pin plus view max, earliest 27.2 and 13.1 ps after pin plus view min; record 054 a).
# The window's low edge is the latest sink minus top_window_target_ps. New nets have no parasitics
# until the stage's own extraction (eco_retime): the figures here are estimates, the flat check's
# are the result.
set ::top_window_corners {SS FF}
set ::top_window_view_late {SS 15.7 FF 7.5}
set ::top_window_view_early {SS 27.2 FF 13.1}
# 100 ps less 12 ps for the new nets' wires and the ECO's other changes.
set ::top_window_target_ps 88.0
# A leaf's latest sink stays this far inside the window's high edge.
set ::top_window_high_guard_ps 4.0
set ::top_window_rounds 3
# A pad's delay at SS over its delay at FF, to read an FF gap in SS ps (pads of record 054 a: BUFx6f
# 21.2 / 10.8 ps, BUFx4f 23.0 / 11.6 ps of mid arrival at SS / FF).
set ::top_window_ratio 1.95
# Padding masters and their delay (ps, SS, mid arrival, driving a leaf's BUFx16f 1 um away), fastest
# first: BUFx6f, BUFx4f and BUFx3 as measured on 6_final (record 054 a), the others the 4_cts trim's
# table (top_trim_delays) scaled by the BUFx6f's measured over its table delay (21.2 / 28.0).
set ::top_window_pads {BUFx6f_ASAP7_75t_R 21.2 BUFx4f_ASAP7_75t_R 23.0 BUFx3_ASAP7_75t_R 23.4
  BUFx2_ASAP7_75t_R 24.7 BUFx12_ASAP7_75t_R 28.2 BUFx8_ASAP7_75t_R 30.5 BUFx4_ASAP7_75t_R 31.7}

# Mid arrival (ps) of a rising clock edge at a pin at one loaded corner: the paths at the pin's vertex
# are those of every corner; each path's tag names its corner (OpenSTA 3.1 tag text "index corner
# ^min|^max clock ..."; with one corner loaded, every path is that corner's). No path of the corner
# stops the stage.
proc top_window_mid {pin corner} {
  set v [lindex [$pin vertices] 0]
  set got {}
  foreach mm {min max} {
    set best ""
    set it [sta::Vertex_path_iterator $v rise $mm]
    while {[$it has_next]} {
      set path [$it next]
      if {[llength [sta::scenes]] > 1 && [lindex [$path tag] 1] ne $corner} continue
      set a [sta::time_sta_ui [$path arrival]]
      if {$best eq "" || ($mm eq "min" ? $a < $best : $a > $best)} { set best $a }
    }
    $it finish
    if {$best eq ""} { error "top_window_mid: no $mm clock arrival at [get_full_name $pin] at $corner" }
    lappend got $best
  }
  return [expr {([lindex $got 0] + [lindex $got 1]) / 2.0}]
}

# The slice view's min and max clock tree path at its clk pin (rise, ps) at one corner.
proc top_window_view_ctp {corner} {
  set lib [lindex [dict get $::ssu_macro_libs $corner] 0]
  set h [open $lib]
  set text [read $h]
  close $h
  set at [string first {pin("clk")} $text]
  if {$at < 0} { error "top_window_view_ctp: no clk pin in $lib" }
  set v {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set re [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp -start $at $re $text -> d]} { error "top_window_view_ctp: no $kind rise arc at the clk pin in $lib" }
    lappend v $d
  }
  return $v
}

# The sinks: ::top_window_top_pins (timing pins) and ::top_window_slice_pins (the slices' clk pins).
proc top_window_sinks {} {
  set ::top_window_top_pins {}
  set ::top_window_slice_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ::top_window_slice_pins [get_pins [$inst getName]/clk] }
  }
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "ssu_slice"} continue
    lappend ::top_window_top_pins $pin
  }
  if {[llength $::top_window_slice_pins] != 8} { error "top_window_sinks: [llength $::top_window_slice_pins] slice clk pins, expected 8" }
  foreach c $::top_window_corners {
    lassign [top_window_view_ctp $c] cmin cmax
    set ::top_window_ctp($c) [list [expr {$cmin + [dict get $::top_window_view_early $c]}] [expr {$cmax + [dict get $::top_window_view_late $c]}]]
  }
}

# Measure every sink at every corner: ::top_window_mid(corner,pin name) for the top's sinks, and
# per corner {spread lo lo_name hi hi_name top_lo top_hi slice_lo slice_hi} in ::top_window_last.
proc top_window_measure {tag} {
  sta::find_timing
  foreach c $::top_window_corners {
    lassign $::top_window_ctp($c) cmin cmax
    set tl 1e9; set th -1e9; set tln ""; set thn ""
    foreach pin $::top_window_top_pins {
      set n [get_full_name $pin]
      set m [top_window_mid $pin $c]
      set ::top_window_mid($c,$n) $m
      if {$m < $tl} { set tl $m; set tln $n }
      if {$m > $th} { set th $m; set thn $n }
    }
    set sl 1e9; set sh -1e9; set sln ""; set shn ""
    foreach pin $::top_window_slice_pins {
      set m [top_window_mid $pin $c]
      if {$m + $cmin < $sl} { set sl [expr {$m + $cmin}]; set sln [get_full_name $pin] }
      if {$m + $cmax > $sh} { set sh [expr {$m + $cmax}]; set shn [get_full_name $pin] }
    }
    set lo [expr {min($tl, $sl)}]
    set hi [expr {max($th, $sh)}]
    set lon [expr {$tl <= $sl ? $tln : "$sln (slice)"}]
    set hin [expr {$th >= $sh ? $thn : "$shn (slice)"}]
    set ::top_window_last($c) [list [expr {$hi - $lo}] $lo $lon $hi $hin $tl $th $sl $sh]
    puts "ssu: eco: clock window $tag $c: [format %.1f [expr {$hi - $lo}]] ps, [format %.1f $lo] ($lon) to [format %.1f $hi] ($hin); top [format %.1f $tl]-[format %.1f $th], slices [format %.1f $sl]-[format %.1f $sh]"
  }
}

proc top_window_worst {} {
  set w 0.0
  foreach c $::top_window_corners { set w [expr {max($w, [lindex $::top_window_last($c) 0])}] }
  return $w
}

# The net of a top sink pin, and whether it is a leaf: driven by a buffer, every other load a
# register or a dummy load of the tree builder (top_drives_nothing, 4_cts).
proc top_window_leaf {pin} {
  set inst [ssu_eco_dbinst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set drv [ssu_net_driver $net]
  if {$drv eq "NULL" || ![string match BUF* [[[$drv getInst] getMaster] getName]]} { return [list $net 0] }
  foreach it [$net getITerms] {
    if {$it eq $drv} continue
    set li [$it getInst]
    if {[ssu_scan_is_flop $li] || [string match DLL* [[$li getMaster] getName]]} continue
    if {[top_drives_nothing $li]} continue
    return [list $net 0]
  }
  return [list $net 1]
}

# The step. Figures: clock_window_before_ps and clock_window_after_ps (worse corner, estimate),
# clock_window_leaves (leaves padded), clock_window_buffers, clock_window_left (early sinks on a net
# that is not a leaf, or leaves that no pad brings inside).
proc ssu_block_eco_clock {} {
  top_window_sinks
  puts "ssu: eco: clock window over [llength $::top_window_top_pins] top clock pins and 8 slices"
  top_window_measure before
  ssu_figure 7_eco clock_window_before_ps [format %.1f [top_window_worst]]
  set ::top_dly_count 0
  # leaf nets by name: {net driver-input chain}
  set leaves {}
  set left {}
  for {set round 1} {$round <= $::top_window_rounds} {incr round} {
    set changed 0
    set short {}
    foreach c $::top_window_corners {
      set hi [lindex $::top_window_last($c) 3]
      set low($c) [expr {$hi - $::top_window_target_ps}]
      set high($c) [expr {$hi - $::top_window_high_guard_ps}]
    }
    # the early sinks' nets, with the deficit of each at the worse corner (in SS ps)
    set need {}
    foreach pin $::top_window_top_pins {
      set n [get_full_name $pin]
      set d 0.0
      foreach c $::top_window_corners {
        set gap [expr {$low($c) - $::top_window_mid($c,$n)}]
        if {$c ne "SS"} { set gap [expr {$gap * $::top_window_ratio}] }
        set d [expr {max($d, $gap)}]
      }
      if {$d <= 0.0} continue
      lassign [top_window_leaf $pin] net ok
      set key [$net getName]
      if {!$ok} { dict set left $key 1; continue }
      if {![dict exists $need $key] || [dict get $need $key] < $d} { dict set need $key $d }
    }
    dict for {key d} $need {
      set net [[ord::get_db_block] findNet $key]
      set a [[[ssu_net_driver $net] getInst] findITerm A]
      # headroom: the leaf's latest sink against the high edge, at the worse corner
      set room 1e9
      foreach it [$net getITerms] {
        set li [$it getInst]
        if {![ssu_scan_is_flop $li] && ![string match DLL* [[$li getMaster] getName]]} continue
        # the database escapes brackets with a backslash; the timer's names are bare
        set n [string map {\\ ""} [$li getName]]/[[$it getMTerm] getName]
        if {![info exists ::top_window_mid(SS,$n)]} { error "ssu_block_eco_clock: no arrival for $n" }
        foreach c $::top_window_corners {
          set r [expr {$high($c) - $::top_window_mid($c,$n)}]
          if {$c ne "SS"} { set r [expr {$r * $::top_window_ratio}] }
          set room [expr {min($room, $r)}]
        }
      }
      set master ""
      foreach {m dl} $::top_window_pads {
        if {$dl >= $d && $dl <= $room} { set master $m; break }
      }
      if {$master eq ""} {
        # no one pad gives the gap inside the room: the slowest that stays inside, the rest in a later round
        foreach {m dl} $::top_window_pads { if {$dl <= $room} { set master $m } }
        if {$master eq ""} { dict set left $key 1; puts "ssu: eco: clock window: leaf $key short by [format %.1f $d] ps with [format %.1f $room] ps of room; left"; continue }
      }
      top_pad $a 1 w $master
      dict lappend leaves $key $master
      incr changed
    }
    puts "ssu: eco: clock window round $round: [dict size $need] early leaves, $changed pads"
    if {!$changed} break
    top_window_measure "round $round"
  }
  set nbuf 0
  dict for {k v} $leaves { incr nbuf [llength $v] }
  top_window_measure after
  ssu_figure 7_eco clock_window_after_ps [format %.1f [top_window_worst]]
  ssu_figure 7_eco clock_window_leaves [dict size $leaves]
  ssu_figure 7_eco clock_window_buffers $nbuf
  ssu_figure 7_eco clock_window_left [dict size $left]
}
