# ssu_top: the clock as a structure (stage 4_cts: make top-cts). The structure and the order of its
# steps: specification, "Clocks, reset, gating", 10.9 (Clock tree structure). Every object is found
# by query; every coordinate is derived from the placed database.

# Hold margin of the top's repairs (ps). The top times each slice through its Liberty view; over
# the flat hierarchy the same paths (lane and credit inputs into slice and top flops) read up to
# about 23 ps worse at FF (records 029, 030).
set ::ssu_hold_margin 25
set ::ssu_cts_detach {}
# Subtree builder: BUFx16f at each subtree's root, BUFx8-BUFx16f below, leaf clusters of up to 30
# sinks within 60 um, as the slice (record 023).
set ::ssu_cts_root_buf BUFx16f_ASAP7_75t_R
set ::ssu_cts_bufs {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set ::ssu_cts_cluster {-sink_clustering_size 30 -sink_clustering_max_diameter 60}
# Trunk, slice tree and subtree roots: BUFx16f, a repeater every 80 um of trunk.
set ::top_clk_buf BUFx16f_ASAP7_75t_R
set ::top_trunk_step_um 80.0
# Delay buffer of the balance and its delay at SS, to count how many a gap needs (BUFx12 in a
# chain; record 017).
set ::top_dly_buf BUFx12_ASAP7_75t_R
set ::top_dly_ps 30.0
# Root gates: the RTL's ICGx1 upsized, and cloned for the spine (same enable and test enable).
set ::ssu_cts_gate_master ICGx4_ASAP7_75t_R

proc ssu_block_cts {} {
  set g [top_clock_geometry]
  set nodes [top_clock_trunk $g]
  set groups [top_clock_split $g $nodes]
  set net_c {}
  foreach nd $nodes { if {abs([lindex $nd 0] - [dict get $g xc]) < 0.01} { set net_c [lindex $nd 2] } }
  if {$net_c eq ""} { error "ssu_block_cts: no trunk node at C" }
  top_clock_slice_tree $g $net_c
  set nets {}
  foreach grp $groups { lappend nets [dict get $grp net] }
  puts "ssu: cts: subtrees on [join $nets {, }]"
  clock_tree_synthesis -clk_nets $nets -root_buf $::ssu_cts_root_buf -buf_list $::ssu_cts_bufs \
    -sink_clustering_enable {*}$::ssu_cts_cluster
  top_clock_slew_split
  top_clock_balance $groups
  top_clock_leaf_trim
}

# Sink slew limit of the builder's nets (ps, SS, placement parasitics), under sign-off's 60 ps at
# TT: the builder bounds its leaf clusters, not the slew of the levels above them that also take
# flops (record 029).
set ::top_clk_sink_slew_ps 45.0

# A builder buffer whose loads see more slew than top_clk_sink_slew_ps gets a twin of the same
# master on its input net; the twin takes the loads on one side of the spread (by x or by y, the
# longer), and each buffer moves to the middle of its loads. Both halves keep the same cells to
# the root, so the balance that follows still sees one group. Up to three rounds of splits, the
# fourth only counts what is left (figure clock_split_left); the trunk, slice tree and root gates
# (named clk_*) are left as built. Returns the number of buffers split.
proc top_clock_slew_split {} {
  set block [ord::get_db_block]
  set ::top_split_count 0
  set split 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    set todo {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set drv [ssu_net_driver $net]
      if {$drv eq "NULL"} continue
      set inst [$drv getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_* [$inst getName]]} continue
      set loads {}
      set worst 0.0
      foreach it [$net getITerms] {
        if {$it eq $drv || ![$it isInputSignal]} continue
        lappend loads $it
        set pin [get_pins -quiet [[$it getInst] getName]/[[$it getMTerm] getName]]
        if {$pin eq ""} { error "top_clock_slew_split: no timing pin for a load of [$net getName]" }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $::top_clk_sink_slew_ps && [llength $loads] > 1} { lappend todo [list $inst $loads $worst] }
    }
    puts "ssu: cts: split round $round: [llength $todo] builder buffers over [format %.0f $::top_clk_sink_slew_ps] ps of sink slew"
    if {![llength $todo] || $round == 4} break
    foreach t $todo {
      lassign $t inst loads worst
      top_clock_slew_twin $inst $loads
      puts "ssu: cts: split [$inst getName] ([llength $loads] loads, [format %.1f $worst] ps)"
      incr split
    }
  }
  ssu_figure 4_cts clock_buffers_split $split
  ssu_figure 4_cts clock_split_left [llength $todo]
  return $split
}

proc top_clock_slew_twin {inst loads} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach it $loads { lassign [ssu_inst_xy [$it getInst]] x y; lappend xs $x; lappend ys $y }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set key [expr {$dx >= $dy ? 0 : 1}]
  set order {}
  foreach it $loads x $xs y $ys { lappend order [list $it [expr {$key ? $y : $x}] $x $y] }
  set order [lsort -real -index 1 $order]
  set half [expr {[llength $order] / 2}]
  set in [[$inst findITerm A] getNet]
  set name clkbuf_split_[incr ::top_split_count]
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set out [odb::dbNet_create $block ${name}_net]
  if {$twin eq "NULL" || $out eq "NULL"} { error "top_clock_slew_twin: $name exists" }
  $out setSigType CLOCK
  [$twin findITerm A] connect $in
  [$twin findITerm Y] connect $out
  foreach part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] b [list $twin $inst] {
    set sx 0.0
    set sy 0.0
    foreach o $part {
      lassign $o it k x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      if {$b eq $twin} { $it disconnect; $it connect $out }
    }
    set n [llength $part]
    set w [ssu_um [[$b getMaster] getWidth]]
    $b setLocation [ssu_dbu [expr {$sx / $n - $w / 2.0}]] [ssu_dbu [expr {$sy / $n}]]
    $b setPlacementStatus PLACED
  }
}

# Geometry by query: the spine's centre line, the slices' clk pins by column, the points C and E.
proc top_clock_geometry {} {
  set block [ord::get_db_block]
  set pins {}
  set south_top -1e9
  set north_bot 1e9
  set east_x -1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set it [$inst findITerm clk]
    if {$it eq "NULL"} continue
    set b [$it getBBox]
    lappend pins [list $it [ssu_um [expr {([$b xMin] + [$b xMax]) / 2}]] [ssu_um [expr {([$b yMin] + [$b yMax]) / 2}]]]
    set ib [$inst getBBox]
    if {[$inst getOrient] eq "R0"} { set south_top [expr {max($south_top, [ssu_um [$ib yMax]])}] } else { set north_bot [expr {min($north_bot, [ssu_um [$ib yMin]])}] }
    set east_x [expr {max($east_x, [ssu_um [$ib xMax]])}]
  }
  if {[llength $pins] != 8} { error "top_clock_geometry: [llength $pins] slice clk pins, expected 8" }
  set yc [expr {($south_top + $north_bot) / 2.0}]
  # columns: pins sorted by x, in pairs
  set cols {}
  foreach {a b} [lsort -real -index 1 $pins] {
    if {abs([lindex $a 1] - [lindex $b 1]) > 1.0} { error "top_clock_geometry: slice clk pins of one column at x [lindex $a 1] and [lindex $b 1]" }
    lappend cols [list [lindex $a 1] [list [lindex $a 0] [lindex $b 0]]]
  }
  set x0 [lindex $cols 0 0]
  set x3 [lindex $cols end 0]
  set xc [expr {($x0 + $x3) / 2.0}]
  puts "ssu: cts: spine centre line y [format %.2f $yc] um, columns at x [join [lmap c $cols {format %.1f [lindex $c 0]}] {, }], C at x [format %.1f $xc], east end from x [format %.1f $east_x]"
  return [dict create yc $yc cols $cols xc $xc east_x $east_x]
}

# A clock buffer at (x, y) um, input on net in; returns its output net (CLOCK).
proc top_clk_buffer {name master x y in} {
  set block [ord::get_db_block]
  set m [[ord::get_db] findMaster $master]
  if {$m eq "NULL"} { error "top_clk_buffer: no master $master" }
  set b [odb::dbInst_create $block $m $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$b findITerm A] connect $in
  [$b findITerm Y] connect $out
  $b setLocation [ssu_dbu [expr {$x - [ssu_um [$m getWidth]] / 2.0}]] [ssu_dbu $y]
  $b setPlacementStatus PLACED
  return $out
}

# The root net's loads move to the trunk: repeaters from the root buffer to C, then on to E.
# Returns the trunk's nodes {x y net}, west to east; C is the node at xc, E the last.
proc top_clock_trunk {g} {
  set block [ord::get_db_block]
  set rootbuf [$block findInst clkbuf_root_mux]
  if {$rootbuf eq "NULL"} { error "top_clock_trunk: no root buffer clkbuf_root_mux (floorplan)" }
  set root [[$rootbuf findITerm Y] getNet]
  set ::top_root_loads {}
  foreach it [$root getITerms] { if {[$it getInst] ne $rootbuf} { lappend ::top_root_loads $it } }
  # E: the centre of the east end's sinks (root loads and the root gates' loads)
  set xs {}
  set ys {}
  foreach it [concat $::top_root_loads [top_gate_loads]] {
    set inst [$it getInst]
    if {[ssu_scan_is_icg $inst] || [[$inst getMaster] isBlock]} continue
    lassign [ssu_inst_xy $inst] ix iy
    if {$ix > [dict get $g east_x]} { lappend xs $ix; lappend ys $iy }
  }
  if {![llength $xs]} { error "top_clock_trunk: no clock sink east of x [dict get $g east_x]" }
  set xe [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set ye [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  foreach it $::top_root_loads { $it disconnect }
  lassign [ssu_inst_xy $rootbuf] x y
  set yc [dict get $g yc]
  set xc [dict get $g xc]
  set net $root
  set nodes {}
  set n 0
  set steps [expr {max(1, int(ceil(($xc - $x) / $::top_trunk_step_um)))}]
  for {set i 1} {$i <= $steps} {incr i} {
    set tx [expr {$x + ($xc - $x) * $i / $steps}]
    set net [top_clk_buffer clk_trunk_$n $::top_clk_buf $tx $yc $net]
    lappend nodes [list $tx $yc $net]
    incr n
  }
  set steps [expr {max(1, int(ceil((abs($xe - $xc) + abs($ye - $yc)) / $::top_trunk_step_um)))}]
  for {set i 1} {$i <= $steps} {incr i} {
    # along the centre line, the last step to E's height
    set tx [expr {$xc + ($xe - $xc) * $i / $steps}]
    set ty [expr {$i == $steps ? $ye : $yc}]
    set net [top_clk_buffer clk_trunk_$n $::top_clk_buf $tx $ty $net]
    lappend nodes [list $tx $ty $net]
    incr n
  }
  puts "ssu: cts: trunk of $n repeaters at x [join [lmap nd $nodes {format %.0f [lindex $nd 0]}] {, }] um; C at ([format %.1f $xc], [format %.1f $yc]), E at ([format %.1f $xe], [format %.1f $ye])"
  return $nodes
}

# Loads of the root gates' outputs (kit ICGs on the root net).
proc top_gate_loads {} {
  set out {}
  foreach it $::top_root_loads {
    set inst [$it getInst]
    if {![ssu_scan_is_icg $inst]} continue
    foreach l [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$l getInst] ne $inst} { lappend out $l }
    }
  }
  return $out
}

# The trunk node that feeds a sink at x: E for the east end, else the nearest node along the spine.
proc top_node_of {g nodes x} {
  if {$x > [dict get $g east_x]} { return [expr {[llength $nodes] - 1}] }
  set best 0
  set bestd 1e99
  for {set i 0} {$i < [llength $nodes] - 1} {incr i} {
    set d [expr {abs([lindex $nodes $i 0] - $x)}]
    if {$d < $bestd} { set bestd $d; set best $i }
  }
  return $best
}

# Groups of sinks by trunk node and kind, each on a subtree net of its own rooted at the centre of
# its sinks: a root gate's loads near each node behind a copy of the gate there (E keeps the RTL's
# instance; the others are clones with the same enable and test enable), the ungated flops near
# each node behind a buffer. A subtree over the whole spine (430 um) spread its sinks over 57-71 ps
# (record 024). Returns a list of dicts {name net root sinks}: root
# is the ITerm where the balance pads delay, sinks the instances whose arrivals it reads.
proc top_clock_split {g nodes} {
  set block [ord::get_db_block]
  set gm [[ord::get_db] findMaster $::ssu_cts_gate_master]
  set last [expr {[llength $nodes] - 1}]
  set groups {}
  set ungated {}
  foreach it $::top_root_loads {
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {![ssu_scan_is_icg $inst]} {
      lassign [ssu_inst_xy $inst] ix iy
      dict lappend ungated [top_node_of $g $nodes $ix] $it
      continue
    }
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $::ssu_cts_gate_master} { $inst swapMaster $gm }
    set gnet [[$inst findITerm GCLK] getNet]
    set by {}
    foreach l [$gnet getITerms] {
      if {[$l getInst] eq $inst} continue
      lassign [ssu_inst_xy [$l getInst]] lx ly
      dict lappend by [top_node_of $g $nodes $lx] $l
    }
    dict for {k loads} $by {
      if {$k == $last} {
        set gate $inst
        set net $gnet
        foreach l $loads { $l disconnect }
      } else {
        set gate [odb::dbInst_create $block $gm ${name}_n$k]
        set net [odb::dbNet_create $block ${name}_n${k}_gclk]
        $net setSigType CLOCK
        foreach p {ENA SE} { [$gate findITerm $p] connect [[$inst findITerm $p] getNet] }
        [$gate findITerm GCLK] connect $net
        foreach l $loads { $l disconnect }
      }
      foreach l $loads { $l connect $net }
      [$gate findITerm CLK] connect [lindex $nodes $k 2]
      lassign [top_centre [lmap l $loads {$l getInst}]] cx cy
      $gate setLocation [ssu_dbu $cx] [ssu_dbu $cy]
      $gate setPlacementStatus PLACED
      lappend groups [dict create name "[$gate getName] (node $k)" net [$net getName] root [$gate findITerm CLK] sinks [lmap l $loads {$l getInst}]]
    }
    puts "ssu: cts: root gate $name: loads by trunk node [join [lmap {k v} $by {format %d:%d $k [llength $v]}] {, }]"
  }
  dict for {k its} $ungated {
    lassign [top_centre [lmap it $its {$it getInst}]] cx cy
    set out [top_clk_buffer clk_ungated_n$k $::top_clk_buf $cx $cy [lindex $nodes $k 2]]
    foreach it $its { $it connect $out }
    set b [$block findInst clk_ungated_n$k]
    lappend groups [dict create name "ungated (node $k)" net [$out getName] root [$b findITerm A] sinks [lmap it $its {$it getInst}]]
  }
  puts "ssu: cts: ungated sinks by trunk node [join [lmap {k v} $ungated {format %d:%d $k [llength $v]}] {, }]"
  return $groups
}

# Centre of the bounding box of some instances (um).
proc top_centre {insts} {
  set xs {}
  set ys {}
  foreach i $insts { lassign [ssu_inst_xy $i] x y; lappend xs $x; lappend ys $y }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# The slices' clock tree: from C, one buffer midway between the west pair of columns and one
# between the east pair, a tap at each column on the centre line, each tap driving the column's
# two slice clk pins (50 um north and south). Equal wire and equal cells to every pin.
proc top_clock_slice_tree {g net_c} {
  set yc [dict get $g yc]
  set cols [dict get $g cols]
  if {[llength $cols] != 4} { error "top_clock_slice_tree: [llength $cols] columns, expected 4" }
  set root [top_clk_buffer clk_slice_root $::top_clk_buf [dict get $g xc] $yc $net_c]
  set ::top_slice_root [[ord::get_db_block] findInst clk_slice_root]
  foreach half {0 1} {
    lassign [lindex $cols [expr {2 * $half}]] xa pa
    lassign [lindex $cols [expr {2 * $half + 1}]] xb pb
    set mid [top_clk_buffer clk_slice_half_$half $::top_clk_buf [expr {($xa + $xb) / 2.0}] $yc $root]
    foreach x [list $xa $xb] ps [list $pa $pb] k [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set tap [top_clk_buffer clk_slice_col_$k $::top_clk_buf $x $yc $mid]
      foreach p $ps { $p connect $tap }
    }
  }
  puts "ssu: cts: slice tree: clk_slice_root at C, halves and four column taps, eight slice clk pins"
}

# The slices' published insertion delay at SS: the middle of the Liberty view's min and max
# clock tree paths at the clk pin (rise), ps.
proc top_slice_insertion {} {
  set lib [lindex [dict get $::ssu_macro_libs SS] 0]
  set h [open $lib]
  set text [read $h]
  close $h
  set at [string first {pin("clk")} $text]
  if {$at < 0} { error "top_slice_insertion: no clk pin in $lib" }
  set v {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set re [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp -start $at $re $text -> d]} {
      error "top_slice_insertion: no $kind rise arc at the clk pin in $lib"
    }
    lappend v $d
  }
  puts "ssu: cts: slice view clock tree path at SS: min [lindex $v 0] ps, max [lindex $v 1] ps"
  return [expr {([lindex $v 0] + [lindex $v 1]) / 2.0}]
}

# Middle of the arrivals (ps, SS, propagated, placement parasitics) at the clock pins of insts.
proc top_group_mid {insts} {
  set a {}
  foreach inst $insts {
    foreach it [$inst getITerms] {
      set mt [$it getMTerm]
      if {![$it isInputSignal] && [$mt getSigType] ne "CLOCK"} continue
      set pin [get_pins -quiet [$inst getName]/[$mt getName]]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      lappend a [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $a]} { error "top_group_mid: no clock pin among [llength $insts] sinks" }
  return [list [expr {([tcl::mathfunc::min {*}$a] + [tcl::mathfunc::max {*}$a]) / 2.0}] [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a]]
}

# Pad n delay buffers ahead of an ITerm, beside it; returns their instances (a chain that
# top_unpad takes out again).
proc top_pad {it n tag {master ""}} {
  if {$master eq ""} { set master $::top_dly_buf }
  set net [$it getNet]
  lassign [ssu_inst_xy [$it getInst]] x y
  $it disconnect
  set chain {}
  for {set i 0} {$i < $n} {incr i} {
    set name clk_dly_${tag}_[incr ::top_dly_count]
    set net [top_clk_buffer $name $master [expr {$x - 1.0 - $i}] $y $net]
    lappend chain [[ord::get_db_block] findInst $name]
  }
  $it connect $net
  return $chain
}

proc top_unpad {it chain} {
  if {![llength $chain]} return
  set in [[[lindex $chain 0] findITerm A] getNet]
  $it disconnect
  foreach b $chain {
    set out [[$b findITerm Y] getNet]
    odb::dbInst_destroy $b
    odb::dbNet_destroy $out
  }
  $it connect $in
}

# The slice instances of a list of slice clock pins, in name order (sorted as handles, the order
# would follow memory addresses, which move with the checkout's path; record 046 c).
proc top_slice_insts {pins} {
  set block [ord::get_db_block]
  return [lmap n [lsort -unique [lmap it $pins {[$it getInst] getName}]] {$block findInst $n}]
}

# Balance: the middle of each group's arrivals, and the slices' flops (their clk pins plus the
# published insertion delay), to one target, the latest of them in the first round. Each later
# round re-pads every group from the delay that its own chain gave (its loads differ), within
# half a buffer of the target.
proc top_clock_balance {groups} {
  set ::top_dly_count 0
  set ins [top_slice_insertion]
  set slice_pins [lmap c [dict get [top_clock_geometry] cols] {lindex $c 1}]
  set slices [top_slice_insts [concat {*}$slice_pins]]
  # one entry a group, the slices last: {root sinks offset}, with its chain and delay a buffer
  set items {}
  foreach grp $groups { lappend items [list [dict get $grp name] [dict get $grp root] [dict get $grp sinks] 0.0] }
  lappend items [list "slices" [$::top_slice_root findITerm A] $slices $ins]
  set n [llength $items]
  set chains [lrepeat $n {}]
  set per [lrepeat $n $::top_dly_ps]
  set base [lrepeat $n {}]
  set target {}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    set mids {}
    for {set i 0} {$i < $n} {incr i} {
      lassign [lindex $items $i] name root sinks off
      lassign [top_group_mid $sinks] m mn mx
      set m [expr {$m + $off}]
      lappend mids $m
      set k [llength [lindex $chains $i]]
      if {$round == 1} { lset base $i $m }
      if {$k > 0} { lset per $i [expr {max(10.0, ($m - [lindex $base $i]) / $k)}] }
      puts "ssu: cts: balance $round: $name: [llength $sinks] sinks, [format %.1f [expr {$mn + $off}]]-[format %.1f [expr {$mx + $off}]] ps, middle [format %.1f $m], $k delay buffers"
    }
    if {$round == 1} { set target [tcl::mathfunc::max {*}$mids] }
    set changed 0
    for {set i 0} {$i < $n} {incr i} {
      set k [llength [lindex $chains $i]]
      set want [expr {max(0, int(round(($target - [lindex $base $i]) / [lindex $per $i])))}]
      if {$want == $k || abs($target - [lindex $mids $i]) < [lindex $per $i] / 2.0} continue
      set root [lindex $items $i 1]
      top_unpad $root [lindex $chains $i]
      lset chains $i [top_pad $root $want b]
      incr changed
    }
    puts "ssu: cts: balance $round: target [format %.1f $target] ps, $changed chains changed"
    if {!$changed} break
  }
  set total 0
  foreach c $chains { incr total [llength $c] }
  ssu_figure 4_cts clock_balance_target_ps [format %.1f $target]
  ssu_figure 4_cts clock_delay_buffers $total
}

# Leaf trim. The balance above aligns each subtree's middle; within a subtree the builder's leaves
# still spread, and the 30 ps step leaves each middle up to 15 ps off: without the trim, over the
# core-clock skew limit (requirements, Exit: at most 100 ps) and sign-off's port-register skew
# (at most 62.5 ps at TT) (record 042). Here every leaf net (a builder buffer that drives flops and no buffer or gate) and the slices'
# tree (their clk pins plus the published insertion delay) are brought to T, the latest leaf
# without a chain: a leaf more than top_trim_min_ps early gets a chain of buffers ahead of its
# driver, whose length and masters give the delay that its gap needs, by the masters' delays of
# top_trim_delays (ps at SS, input slew 20 ps, 1.4-2.9 fF: the kit's SS Liberty), scaled each
# round by the BUFx12 delay measured in the design. A chain's input load differs from the leaf
# driver's, so padding one leaf moves its siblings (record 044): each round estimates every wire,
# measures every leaf, and sets every chain from that one reading; up to top_trim_rounds rounds.
set ::top_trim_min_ps 12.0
set ::top_trim_rounds 6
set ::top_trim_delays {BUFx6f_ASAP7_75t_R 28.0 BUFx3_ASAP7_75t_R 29.0 BUFx4f_ASAP7_75t_R 31.4
  BUFx2_ASAP7_75t_R 32.6 BUFx12_ASAP7_75t_R 37.3 BUFx8_ASAP7_75t_R 40.3 BUFx4_ASAP7_75t_R 41.9}

# Leaf nets: {name root_iterm sinks offset}; the driver's input is where a chain goes. Nets that
# drive flops and buffers both are counted and left (their subtree's balance stands). The builder's
# dummy loads (clkload*, an inverter whose output drives nothing) don't count as buffers: counted
# so, they hide leaf nets from the trim (record 044).
proc top_clock_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  set mixed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drv [ssu_net_driver $net]
    if {$drv eq "NULL"} continue
    set inst [$drv getInst]
    set dname [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_* $dname]} continue
    set flops {}
    set other 0
    foreach it [$net getITerms] {
      if {$it eq $drv} continue
      set li [$it getInst]
      if {[ssu_scan_is_flop $li] || [string match DLL* [[$li getMaster] getName]]} { lappend flops $li; continue }
      if {![top_drives_nothing $li]} { incr other }
    }
    if {![llength $flops]} continue
    if {$other} { incr mixed; continue }
    lappend leaves [list $dname [$inst findITerm A] $flops 0.0]
  }
  ssu_figure 4_cts clock_trim_mixed_nets $mixed
  return $leaves
}

# An instance none of whose outputs reaches a load (the tree builder's dummy loads).
proc top_drives_nothing {inst} {
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    foreach l [$net getITerms] { if {$l ne $it} { return 0 } }
    if {[llength [$net getBTerms]]} { return 0 }
  }
  return 1
}

proc top_item_mid {item} {
  lassign $item name root sinks off
  lassign [top_group_mid $sinks] m mn mx
  return [expr {$m + $off}]
}

# Arrival (ps, SS, rise, late) at an instance's pin.
proc top_pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Masters for a chain of delay d (ps): as many elements as d needs at the BUFx12's delay, each then
# given the master whose delay takes the rest nearest 0. scale: measured over nominal BUFx12 delay.
proc top_trim_plan {d scale} {
  set unit [expr {37.3 * $scale}]
  set k [expr {int(round($d / $unit))}]
  if {$k < 1} { return {} }
  set r [expr {$d - $k * $unit}]
  set plan {}
  for {set i 0} {$i < $k} {incr i} {
    set best ""
    set beste 1e9
    dict for {m nd} $::top_trim_delays {
      set e [expr {abs($r - ($nd * $scale - $unit))}]
      if {$e < $beste} { set beste $e; set best $m }
    }
    set r [expr {$r - ([dict get $::top_trim_delays $best] * $scale - $unit)}]
    lappend plan $best
  }
  return $plan
}

proc top_clock_leaf_trim {} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set items [top_clock_leaves]
  set slices [top_slice_insts [concat {*}[lmap c [dict get [top_clock_geometry] cols] {lindex $c 1}]]]
  lappend items [list slices [$::top_slice_root findITerm A] $slices [top_slice_insertion]]
  set n [llength $items]
  set chains [lrepeat $n {}]
  set first {}
  set scale 1.0
  for {set round 1} {$round <= $::top_trim_rounds} {incr round} {
    if {$round > 1} {
      estimate_parasitics -placement
      set_propagated_clock [all_clocks]
    }
    set mids [lmap item $items {top_item_mid $item}]
    if {$round == 1} { set first $mids }
    # chain delays as they stand, and the BUFx12's measured delay
    set cds {}
    set b12 {}
    foreach c $chains {
      if {![llength $c]} { lappend cds 0.0; continue }
      lappend cds [expr {[top_pin_arrival [lindex $c end] Y] - [top_pin_arrival [lindex $c 0] A]}]
      foreach b $c {
        if {[[$b getMaster] getName] eq "BUFx12_ASAP7_75t_R"} {
          lappend b12 [expr {[top_pin_arrival $b Y] - [top_pin_arrival $b A]}]
        }
      }
    }
    if {[llength $b12]} { set scale [expr {([tcl::mathop::+ 0 {*}$b12] / [llength $b12]) / 37.3}] }
    set fixed {}
    foreach m $mids c $chains { if {![llength $c]} { lappend fixed $m } }
    set t [tcl::mathfunc::max {*}[expr {[llength $fixed] ? $fixed : $mids}]]
    set worst 0.0
    foreach m $mids { set worst [expr {max($worst, abs($t - $m))}] }
    puts "ssu: cts: trim round $round: T [format %.1f $t] ps, middles [format %.1f [tcl::mathfunc::min {*}$mids]]-[format %.1f [tcl::mathfunc::max {*}$mids]] ps, worst [format %.1f $worst] ps off, BUFx12 [format %.1f [expr {37.3 * $scale}]] ps"
    if {$round == 1} {
      ssu_figure 4_cts clock_trim_leaves $n
      ssu_figure 4_cts clock_trim_spread_before_ps [format %.1f [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]]
    }
    if {$worst < 5.0 || $round == $::top_trim_rounds} break
    set changed 0
    for {set i 0} {$i < $n} {incr i} {
      set c [lindex $chains $i]
      set e [expr {$t - [lindex $mids $i]}]
      if {![llength $c] && $e < $::top_trim_min_ps} continue
      if {[llength $c] && abs($e) < 3.0} continue
      set plan [top_trim_plan [expr {[lindex $cds $i] + $e}] $scale]
      set root [lindex $items $i 1]
      if {[llength $plan] == [llength $c]} {
        foreach b $c m $plan {
          if {[[$b getMaster] getName] ne $m} { $b swapMaster [[ord::get_db] findMaster $m]; set changed 1 }
        }
        continue
      }
      top_unpad $root $c
      set c {}
      if {[llength $plan]} {
        set c [top_pad $root [llength $plan] t BUFx12_ASAP7_75t_R]
        foreach b $c m $plan { $b swapMaster [[ord::get_db] findMaster $m] }
      }
      lset chains $i $c
      set changed 1
    }
    if {!$changed} break
  }
  set nbuf 0
  foreach c $chains { incr nbuf [llength $c] }
  set hi [tcl::mathfunc::max {*}$mids]
  set lo [tcl::mathfunc::min {*}$mids]
  # One line a leaf: its driver, sinks, middle before and after the trim, chain length (ps, SS).
  set h [open [ssu_rpt 4_cts clock_trim] w]
  puts $h "# leaf driver, sinks, middle before trim, middle after, chain length (ps, SS, placement parasitics), T [format %.1f $t] ps"
  foreach item $items m0 $first m1 $mids c $chains {
    puts $h [format "%-48s %5d %8.1f %8.1f %2d" [lindex $item 0] [llength [lindex $item 2]] $m0 $m1 [llength $c]]
  }
  close $h
  puts "ssu: cts: trim: [llength [lsearch -all -not $chains {}]] leaves padded with $nbuf buffers; middles now [format %.1f $lo]-[format %.1f $hi] ps"
  ssu_figure 4_cts clock_trim_buffers $nbuf
  ssu_figure 4_cts clock_trim_spread_after_ps [format %.1f [expr {$hi - $lo}]]
}
