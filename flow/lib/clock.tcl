# Clock tree helpers shared by both levels' clock.tcl (architecture plan 8; design review DR-14;
# closing notes, asap7 at 20,000 cells).

# Macro clock pins (SRAMs) off the tree before CTS: the tree builder puts them on a macro tree of
# their own, clocked 150 ps apart from the flops (closing notes). Returns {inst pin net} items.
proc ssu_cts_detach_macro_clocks {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || ![$it isInputSignal]} continue
      if {[get_pins -quiet [$inst getName]/[[$it getMTerm] getName]] eq ""} continue
      set pin [get_pins [$inst getName]/[[$it getMTerm] getName]]
      if {![get_property $pin is_clock]} continue
      lappend held [list $inst [[$it getMTerm] getName] $net]
      $it disconnect
    }
  }
  puts "ssu: cts: [llength $held] macro clock pins held off the tree"
  return $held
}

# The clock gate that drives a clock net, through tree buffers: its instance name, or "ungated".
proc ssu_clock_gate_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set drv [ssu_net_driver $net]
    if {$drv eq "NULL"} { return ungated }
    set inst [$drv getInst]
    if {[ssu_scan_is_icg $inst]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return ungated }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

# The held pins back on the register tree, each macro's pins on a clock buffer of their own
# (master: the block's clock.tcl): a sibling of the leaf buffer (same input net) nearest the
# pins, behind the same clock gate as before. The macro then sits at the leaves' depth and adds no load to a flop leaf:
# on leaf nets the SRAM clock pins (25 fF each) take the leaves' slew over sign-off's 60 ps at TT
# (record 006).
proc ssu_cts_attach_macro_clocks {held master} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drv [ssu_net_driver $net]
    if {$drv eq "NULL" || ![string match BUF* [[[$drv getInst] getMaster] getName]]} continue
    set flops 0
    foreach it [$net getITerms] {
      if {[string match SDF* [[[$it getInst] getMaster] getName]]} { incr flops }
    }
    if {!$flops} continue
    lassign [ssu_inst_xy [$drv getInst]] x y
    lappend leaves [list [$drv getInst] $x $y [ssu_clock_gate_of $net]]
  }
  # pins by macro instance
  set by {}
  foreach h $held {
    lassign $h inst pin old
    dict lappend by [$inst getName] $h
  }
  set n 0
  dict for {name hs} $by {
    lassign [lindex $hs 0] inst pin old
    set gate [ssu_clock_gate_of $old]
    set bb [[$inst findITerm $pin] getBBox]
    set px [ssu_um [expr {([$bb xMin] + [$bb xMax]) / 2}]]
    set py [ssu_um [expr {([$bb yMin] + [$bb yMax]) / 2}]]
    set best NULL
    set bestd 1e99
    foreach l $leaves {
      lassign $l buf x y g
      if {$g ne $gate} continue
      set dd [expr {abs($x - $px) + abs($y - $py)}]
      if {$dd < $bestd} { set bestd $dd; set best $buf }
    }
    if {$best eq "NULL"} { error "ssu_cts_attach_macro_clocks: no leaf behind $gate for $name" }
    set parent [[$best findITerm A] getNet]
    set b [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_macro_$n"]
    set out [odb::dbNet_create $block "clknet_macro_$n"]
    $out setSigType CLOCK
    [$b findITerm A] connect $parent
    [$b findITerm Y] connect $out
    # beside the pins, outside the macro (its pins lie on its west or east edge)
    set mb [$inst getBBox]
    set side [expr {abs([ssu_um [$mb xMin]] - $px) < abs([ssu_um [$mb xMax]] - $px) ? -1.5 : 1.0}]
    $b setLocation [ssu_dbu [expr {$px + $side}]] [ssu_dbu $py]
    $b setPlacementStatus PLACED
    foreach h $hs {
      lassign $h inst pin old
      [$inst findITerm $pin] connect $out
      if {[$old getName] ne [$out getName]} { ssu_drop_if_dangling $old }
    }
    puts "ssu: cts: $name clock pins on clkbuf_macro_$n, a sibling of [$best getName] behind $gate ([format %.1f $bestd] um)"
    incr n
  }
}

# Clock arrival (ps, rise, propagated) at every register clock pin, at the loaded corner(s):
# flops, latches and macro clock pins. Returns {pin latency} pairs (max over rise arrivals).
proc ssu_clock_sink_latencies {} {
  set out {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF|DLL|DHL)} $ref]} continue
    lappend out [list [get_full_name $pin] [ssu_pin_clock_arrival $pin]]
  }
  foreach pin [concat [get_pins -quiet -hierarchical */wclk] [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */clk]] {
    lappend out [list [get_full_name $pin] [ssu_pin_clock_arrival $pin]]
  }
  return $out
}

# get_property gives user units (ps) already; the latest over the loaded corners (SS when loaded).
proc ssu_pin_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Skew and latency figures at the register clock pins, by domain (root gate): min, max, mean.
proc ssu_report_clock_sinks {stage} {
  set lat [ssu_clock_sink_latencies]
  set f [open [ssu_rpt $stage clock_sinks] w]
  set all {}
  foreach pl $lat {
    lassign $pl p l
    puts $f [format "%8.1f %s" $l $p]
    lappend all $l
  }
  close $f
  if {![llength $all]} { error "ssu_report_clock_sinks: no register clock pin" }
  set mn [tcl::mathfunc::min {*}$all]
  set mx [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  ssu_figure $stage sink_latency_min_ps [format %.1f $mn]
  ssu_figure $stage sink_latency_max_ps [format %.1f $mx]
  ssu_figure $stage sink_latency_mean_ps [format %.1f $mean]
  ssu_figure $stage sink_skew_ps [format %.1f [expr {$mx - $mn}]]
  ssu_figure $stage sinks [llength $all]
}

# Clock gates (kit ICGs) that drive more than min_sinks loads get the stronger master of the same
# function (drive only; the enable, test enable and the gated registers are unchanged).
proc ssu_cts_upsize_gates {min_sinks master} {
  set m [[ord::get_db] findMaster $master]
  if {$m eq "NULL"} { error "ssu_cts_upsize_gates: no master $master" }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![ssu_scan_is_icg $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set n [llength [$net getITerms]]
    if {$n - 1 <= $min_sinks} continue
    set old [[$inst getMaster] getName]
    if {$old eq $master} continue
    $inst swapMaster $m
    puts "ssu: cts: [$inst getName] $old -> $master ([expr {$n - 1}] loads)"
  }
}
