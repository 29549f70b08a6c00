# Astilbe-SSU checks: core-clock arrival at every register clock pin, and its spread.
# Sinks (specification 10.10): every register clock pin of the hierarchy: flip-flops, lockup latches
# and the staging SRAMs' clock pins (rclk and wclk). Sourced by checks/flat_timing.tcl after the
# design is linked and its clocks propagated; tested alone on a small netlist by
# checks/skew/selftest.tcl. Needs chk_fail and chk_figure (checks/lib/common.tcl).

# Kind of a clock pin, from its Liberty cell and pin:
#   flop   kit flip-flops (SDF*, DFF*), pin CLK
#   latch  kit latches (DLL*, DHL*; the scan lockup latches), pin CLK
#   sram   the staging SRAM fakeregfile_64x64, pins rclk and wclk
#   gate   kit clock gates (ICG*), pin CLK: a cell of the tree, not a register; left out
# Any other cell or pin gives "": chk_clock_sinks then stops the check (status 2), so a sink of a
# new kind is classified here before any figure counts it, never dropped from the figure.
proc chk_sink_kind {cell pin} {
  if {[regexp {^(SDF|DFF)} $cell]} { return [expr {$pin eq "CLK" ? "flop" : ""}] }
  if {[regexp {^(DLL|DHL)} $cell]} { return [expr {$pin eq "CLK" ? "latch" : ""}] }
  if {$cell eq "fakeregfile_64x64"} { return [expr {$pin in {rclk wclk} ? "sram" : ""}] }
  if {[regexp {^ICG} $cell]} { return [expr {$pin eq "CLK" ? "gate" : ""}] }
  return ""
}

# Every register clock pin of the linked design: what all_registers gives (cells with sequential
# groups or timing checks) and every leaf pin whose Liberty port is a clock (clock : true). The
# second set is needed: all_registers gives the SRAM's rclk only (its Liberty has no ff group and
# its setup and hold checks relate to wclk through memory_write), so wclk would be missed. The
# clock pins are found by their ports' names in the Liberty read, then kept where the instance's
# port is a clock (OpenSTA 3.1 crashes on is_clock of a hierarchical pin, so no filter over all).
# Returns a dict: sinks (list of {pin kind}), gates (count of clock-gate pins left out).
proc chk_clock_sinks {} {
  set seen {}
  set sinks {}
  set gates 0
  set unknown {}
  set ports {}
  foreach lp [get_lib_pins -quiet -filter "is_clock==1" */*/*] { dict set ports [get_name $lp] 1 }
  if {![dict size $ports]} { chk_fail "no clock pin in the Liberty read" }
  set pins [all_registers -clock_pins]
  foreach port [dict keys $ports] {
    foreach p [get_pins -quiet -hierarchical */$port] {
      if {![get_property $p is_hierarchical] && [get_property $p is_clock]} { lappend pins $p }
    }
  }
  foreach p $pins {
    set name [get_full_name $p]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_property [$p instance] ref_name]
    set kind [chk_sink_kind $cell [get_property $p lib_pin_name]]
    if {$kind eq ""} {
      lappend unknown "$name ($cell)"
    } elseif {$kind eq "gate"} {
      incr gates
    } else {
      lappend sinks [list $p $kind]
    }
  }
  if {[llength $unknown]} {
    chk_fail "[llength $unknown] register clock pins of a kind not known to checks/lib/skew.tcl\
      (first: [lrange $unknown 0 4]); classify them in chk_sink_kind"
  }
  return [dict create sinks $sinks gates $gates]
}

# Clock arrival at each sink: the latency of a rising edge at the pin, midway between its early and
# late arrival (the 5% derates are symmetric, so this is the underated latency). A sink that no
# clock's network reaches is returned in unclocked, never left out silently. levels: hierarchical
# instances whose sinks are grouped apart (the rest are "top"). tsv: a file for every sink's arrival.
# Returns a dict: arrivals (list of {mid_ps name kind level}), unclocked (names), counts (by kind).
proc chk_sink_arrivals {sinks levels tsv} {
  set arrivals {}
  set unclocked {}
  set counts {flop 0 latch 0 sram 0}
  # Arrivals are valid only after a timing update (a no-op once the slack was found).
  sta::find_timing
  set fh [open $tsv w]
  puts $fh "pin\tkind\tlevel\tearly_ps\tlate_ps\tmid_ps"
  foreach s $sinks {
    lassign $s pin kind
    dict incr counts $kind
    set name [get_full_name $pin]
    set level top
    foreach l $levels {
      if {[string match "$l/*" $name]} { set level $l; break }
    }
    set v [lindex [$pin vertices] 0]
    set pl [sta::vertex_worst_arrival_path_rf $v rise max]
    set pe [sta::vertex_worst_arrival_path_rf $v rise min]
    # A pin off the clock network is unclocked even where a data arrival reaches it: a clock pin
    # driven by a flop's output has that flop's launch as its arrival (skew_tiny_unclocked).
    if {![sta::is_clock $pin] || $pl eq "NULL" || $pe eq "NULL"} {
      lappend unclocked $name
      puts $fh "$name\t$kind\t$level\t-\t-\t-"
      continue
    }
    set late [sta::time_sta_ui [$pl arrival]]
    set early [sta::time_sta_ui [$pe arrival]]
    set mid [expr {($late + $early) / 2.0}]
    puts $fh [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $kind $level $early $late $mid]
    lappend arrivals [list $mid $name $kind $level]
  }
  close $fh
  return [dict create arrivals $arrivals unclocked $unclocked counts $counts]
}

# Arrivals of the given kinds and levels ("*" for any).
proc chk_select {arrivals kinds levels} {
  set out {}
  foreach a $arrivals {
    lassign $a mid name kind level
    if {($kinds eq "*" || $kind in $kinds) && ($levels eq "*" || $level in $levels)} { lappend out $a }
  }
  return $out
}

# Spread of a list of arrivals: {skew_ps earliest latest}, each of the last two {mid name ...}.
# An empty list stops the check: a spread over nothing is not zero.
proc chk_spread {items what} {
  if {![llength $items]} { chk_fail "no clocked sinks for $what" }
  set s [lsort -real -index 0 $items]
  set lo [lindex $s 0]
  set hi [lindex $s end]
  return [list [expr {[lindex $hi 0] - [lindex $lo 0]}] $lo $hi]
}

# Figures TAG_skew_ps, TAG_latency_min_ps, TAG_latency_max_ps of a list of arrivals.
proc chk_skew_figure {figs tag items} {
  lassign [chk_spread $items $tag] skew lo hi
  chk_figure $figs ${tag}_skew_ps [format %.1f $skew]
  chk_figure $figs ${tag}_latency_min_ps "[format %.1f [lindex $lo 0]] [lindex $lo 1]"
  chk_figure $figs ${tag}_latency_max_ps "[format %.1f [lindex $hi 0]] [lindex $hi 1]"
  return $skew
}
