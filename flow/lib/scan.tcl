# Scan flop swap by odb (scan_replace fails on ASAP7): each DFFHQNx<n> becomes SDFHx<n> of the same
# flavour, same name and connections; SE joins the block's scan enable net.
# Chains are not stitched here: each SI is tied to its own flop's QN (a one-flop loop through the
# flop, no floating input, no extra cell) until the stitching step rewires it.

proc ssu_scan_swap {scan_en_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_en_port]
  if {$bterm eq "NULL"} { error "ssu_scan_swap: no port $scan_en_port" }
  set se_net [$bterm getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $old -> drive vt]} continue
    ssu_scan_swap_one $block $inst [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $se_net
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
  }
  puts "ssu: scan swap: $swapped flops now SDFH; $left non-scan flops left"
  if {$left} { error "ssu_scan_swap: $left flops have no scan twin" }
  return $swapped
}

proc ssu_scan_swap_one {block inst master se_net} {
  if {$master eq "NULL"} { error "ssu_scan_swap: no scan master for [$inst getName]" }
  set name [$inst getName]
  # region membership (a placement group) survives the swap
  set group [$inst getGroup]
  set conns {}
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net ne "NULL"} { lappend conns [[$it getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} { $group addInst $new }
  foreach {pin net} $conns { [$new findITerm $pin] connect $net }
  [$new findITerm SE] connect $se_net
  set qn [[$new findITerm QN] getNet]
  if {$qn eq "NULL"} {
    # An unread flop output still needs a net for the SI loop.
    set qn [odb::dbNet_create $block ${name}_qn]
    [$new findITerm QN] connect $qn
  }
  [$new findITerm SI] connect $qn
}

# ---- Chain stitching by location (specification 12; closing notes, Scan) ----
# After global placement: every scan flop joins one of the block's chains, scan_in[first + c] to
# scan_out[first + c]. A flop's clock domain is the outermost clock gate on its clock path (its
# root gate), or "ungated". Domains take chains in proportion to their flops; a domain too small
# for a chain of its own heads the chain nearest to it, behind a lockup latch (DLLx1, transparent
# while its clock, the launching flop's, is low). Inside a domain, flops split into strips along
# the domain's longer side, one a chain, each walked in bands of 5.4 um (10 rows), alternately
# left and right. SDFH has QN only, so each flop inverts the chain. A chain never ends on a flop
# that matches a pattern in no_last (a synchroniser's first stages: crossings check).

set ::ssu_scan_lockup_master DLLx1_ASAP7_75t_R
set ::ssu_scan_band_um 5.4

proc ssu_scan_is_icg {inst} { return [string match ICG* [[$inst getMaster] getName]] }
proc ssu_scan_is_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# The driving instance terminal of a net (NULL for a port or an undriven net).
proc ssu_net_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return $it }
  }
  return NULL
}

# Root gate of a clock pin's net: walk up through gates and buffers; the last gate met names it.
proc ssu_scan_domain {net} {
  set domain ungated
  for {set depth 0} {$depth < 64} {incr depth} {
    set drv [ssu_net_driver $net]
    if {$drv eq "NULL"} break
    set inst [$drv getInst]
    set m [[$inst getMaster] getName]
    if {[ssu_scan_is_icg $inst]} {
      set domain [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $m]} {
      set in [expr {[$inst findITerm A] ne "NULL" ? "A" : ""}]
      if {$in eq ""} break
      set net [[$inst findITerm $in] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  return $domain
}

proc ssu_inst_xy {inst} {
  set b [$inst getBBox]
  return [list [ssu_um [expr {([$b xMin] + [$b xMax]) / 2}]] [ssu_um [expr {([$b yMin] + [$b yMax]) / 2}]]]
}

# Order a list of {inst x y} in bands along the strip's long axis (axis 1 = y bands with x
# alternating, axis 0 = x bands with y alternating).
proc ssu_scan_serpentine {items axis} {
  set band $::ssu_scan_band_um
  set keyed {}
  foreach it $items {
    lassign $it inst x y
    set major [expr {$axis ? $y : $x}]
    set minor [expr {$axis ? $x : $y}]
    set b [expr {int(floor($major / $band))}]
    lappend keyed [list $b [expr {$b % 2 ? -$minor : $minor}] $inst]
  }
  set out {}
  foreach k [lsort -command ssu_scan_cmp $keyed] { lappend out [lindex $k 2] }
  return $out
}
# Ties go by instance name: the instance handles' own strings are memory addresses, which move
# with the checkout's path, so an order by handle differs between builds of one commit (record 046 c).
proc ssu_scan_cmp {a b} {
  if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}] }
  set u [lindex $a 1]; set v [lindex $b 1]
  if {$u == $v} { return [string compare [[lindex $a 2] getName] [[lindex $b 2] getName]] }
  return [expr {$u < $v ? -1 : 1}]
}

# Split items {inst x y} into k strips of equal count across the longer side of their box, each
# ordered by ssu_scan_serpentine. Returns a list of k ordered lists.
proc ssu_scan_strips {items k} {
  set xs [lmap it $items {lindex $it 1}]
  set ys [lmap it $items {lindex $it 2}]
  set wx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set wy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # Strips cut across the longer side; each strip is walked in bands along its own long side.
  set idx [expr {$wx >= $wy ? 1 : 2}]
  set sorted [lsort -real -index $idx $items]
  set n [llength $sorted]
  set strips {}
  for {set s 0} {$s < $k} {incr s} {
    set a [expr {$s * $n / $k}]
    set b [expr {($s + 1) * $n / $k - 1}]
    lappend strips [ssu_scan_serpentine [lrange $sorted $a $b] [expr {$idx == 1 ? 1 : 0}]]
  }
  return $strips
}

# Stitch the chains. nchains chains on ports scan_in[first + c] / scan_out[first + c]; no_last:
# patterns of flops that may not end a chain; tail_um: the farthest a tail may lie from its
# scan_out port before the chain is given a nearer one (0: no limit).
proc ssu_scan_stitch {nchains first no_last max_len {tail_um 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![ssu_scan_is_flop $inst]} continue
    set d [ssu_scan_domain [[$inst findITerm CLK] getNet]]
    lassign [ssu_inst_xy $inst] x y
    dict lappend flops $d [list $inst $x $y]
  }
  set total 0
  dict for {d items} $flops { incr total [llength $items] }
  if {!$total} { error "ssu_scan_stitch: no scan flops" }
  # Chains per domain: its share of the chains, at least one; a domain under a quarter of a mean
  # chain is small and heads the nearest chain behind a lockup latch. The counts are then evened
  # out to nchains, taking from or giving to the domain with the longest chains.
  set avg [expr {double($total) / $nchains}]
  set big {}
  set small {}
  dict for {d items} $flops {
    set n [llength $items]
    if {$n < 0.25 * $avg} { lappend small $d; continue }
    dict set big $d [expr {max(1, int(round($n / $avg)))}]
  }
  set used [tcl::mathop::+ 0 {*}[dict values $big]]
  while {$used != $nchains} {
    set best ""
    set bestv 0
    dict for {d k} $big {
      set n [llength [dict get $flops $d]]
      set v [expr {$used > $nchains ? ($k > 1 ? double($n) / ($k - 1) : 1e99) : double($n) / $k}]
      if {$best eq "" || ($used > $nchains ? $v < $bestv : $v > $bestv)} { set best $d; set bestv $v }
    }
    dict incr big $best [expr {$used > $nchains ? -1 : 1}]
    incr used [expr {$used > $nchains ? -1 : 1}]
  }
  set chains {}
  dict for {d k} $big {
    foreach s [ssu_scan_strips [dict get $flops $d] $k] { lappend chains $s }
  }
  # Each chain ends at the end nearer its scan_out port (a short last wire: scan_out is timed in
  # the functional mode too; record 004).
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set ch [lindex $chains $c]
    set bt [[ord::get_db_block] findBTerm "scan_out\[[expr {$first + $c}]\]"]
    if {$bt eq "NULL"} continue
    set bb [$bt getBBox]
    set px [ssu_um [$bb xMin]]
    set py [ssu_um [$bb yMin]]
    lassign [ssu_inst_xy [lindex $ch 0]] x0 y0
    lassign [ssu_inst_xy [lindex $ch end]] x1 y1
    if {abs($x0 - $px) + abs($y0 - $py) < abs($x1 - $px) + abs($y1 - $py)} {
      lset chains $c [lreverse $ch]
    }
  }
  # Small domains head the chain whose first flops lie nearest their centre.
  foreach d $small {
    set items [dict get $flops $d]
    set cx [expr {[tcl::mathop::+ {*}[lmap it $items {lindex $it 1}]] / [llength $items]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap it $items {lindex $it 2}]] / [llength $items]}]
    set best -1
    set bestd 1e99
    for {set c 0} {$c < [llength $chains]} {incr c} {
      lassign [ssu_inst_xy [lindex $chains $c 0]] x y
      set dd [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$dd < $bestd} { set bestd $dd; set best $c }
    }
    lset chains $best [concat [ssu_scan_serpentine $items 1] [lindex $chains $best]]
  }
  # A tail far from its port ends instead on its domain's flop nearest the port (tail_um; the
  # top's east-end chains, specification 12.1).
  if {$tail_um > 0} { set chains [ssu_scan_near_tails $chains $flops $first $no_last $tail_um] }
  # No chain ends on a flop that matches no_last: move such a flop to the chain's head.
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set ch [lindex $chains $c]
    for {set guard 0} {$guard < [llength $ch]} {incr guard} {
      set last [[lindex $ch end] getName]
      set hit 0
      foreach p $no_last { if {[string match $p $last]} { set hit 1 } }
      if {!$hit} break
      set ch [concat [lrange $ch end end] [lrange $ch 0 end-1]]
    }
    lset chains $c $ch
    if {[llength $ch] > $max_len} { error "ssu_scan_stitch: chain $c has [llength $ch] flops, over $max_len" }
  }
  set latches 0
  for {set c 0} {$c < $nchains} {incr c} {
    incr latches [ssu_scan_connect $block [lindex $chains $c] $c [expr {$first + $c}]]
  }
  puts "ssu: scan: $total flops in $nchains chains ([join [lmap ch $chains {llength $ch}] {, }]), $latches lockup latches"
  return [list $total $latches]
}

# Chains whose last flop lies over tail_um (Manhattan) from their scan_out port end instead on
# the flop of the same clock domain nearest that port, taken from whichever chain holds it: the
# port's functional path then starts near the port, and the long wire moves to the shift path
# into that flop's SI (timed at the 100 MHz shift clock in shift mode, static in func mode).
# A long tail wire misses scan_out's func-mode budget (record 046 f). Same domain only, so no
# lockup latch; no current tail, no flop matching no_last; ties by distance, then name. Chains in
# index order.
proc ssu_scan_near_tails {chains flops first no_last tail_um} {
  set block [ord::get_db_block]
  set dom {}
  dict for {d items} $flops { foreach it $items { dict set dom [[lindex $it 0] getName] $d } }
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set bt [$block findBTerm "scan_out\[[expr {$first + $c}]\]"]
    if {$bt eq "NULL"} continue
    set bb [$bt getBBox]
    set px [ssu_um [$bb xMin]]
    set py [ssu_um [$bb yMin]]
    set tail [lindex $chains $c end]
    lassign [ssu_inst_xy $tail] tx ty
    set td [expr {abs($tx - $px) + abs($ty - $py)}]
    if {$td <= $tail_um} continue
    set d [dict get $dom [$tail getName]]
    set tails [lmap ch $chains {[lindex $ch end] getName}]
    set best ""
    foreach it [dict get $flops $d] {
      lassign $it inst x y
      set name [$inst getName]
      if {$name in $tails} continue
      set skip 0
      foreach p $no_last { if {[string match $p $name]} { set skip 1 } }
      if {$skip} continue
      set dd [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $dd < $bestd || ($dd == $bestd && [string compare $name [$best getName]] < 0)} {
        set best $inst
        set bestd $dd
      }
    }
    if {$best eq "" || $bestd >= $td} continue
    for {set o 0} {$o < [llength $chains]} {incr o} {
      set i [lsearch -exact [lindex $chains $o] $best]
      if {$i >= 0} { lset chains $o [lreplace [lindex $chains $o] $i $i]; break }
    }
    lset chains $c [concat [lindex $chains $c] [list $best]]
    puts "ssu: scan: chain $c ends on [$best getName] ([format %.1f $bestd] um from scan_out\[[expr {$first + $c}]\], was [$tail getName] at [format %.1f $td] um)"
  }
  return $chains
}

# Wire one chain: port scan_in[bit] -> SI ... QN -> scan_out[bit], lockup latches between domains.
proc ssu_scan_connect {block chain c bit} {
  set in [$block findBTerm "scan_in\[$bit\]"]
  set out [$block findBTerm "scan_out\[$bit\]"]
  if {$in eq "NULL" || $out eq "NULL"} { error "ssu_scan_connect: no port scan_in/scan_out\[$bit\]" }
  set src [$in getNet]
  if {$src eq "NULL"} { set src [odb::dbNet_create $block "scan_in_$bit"]; $in connect $src }
  set src_dom ""
  set src_clk NULL
  set src_inst NULL
  set latches 0
  foreach inst $chain {
    set clk [[$inst findITerm CLK] getNet]
    set dom [ssu_scan_domain $clk]
    if {$src_dom ne "" && $dom ne $src_dom} {
      # Lockup latch on the launching flop's clock, placed at the launching flop.
      set name "scan_lockup_${c}_$latches"
      set l [odb::dbInst_create $block [[ord::get_db] findMaster $::ssu_scan_lockup_master] $name]
      [$l findITerm D] connect $src
      [$l findITerm CLK] connect $src_clk
      set q [odb::dbNet_create $block "${name}_q"]
      [$l findITerm Q] connect $q
      set loc [$src_inst getLocation]
      $l setLocation [lindex $loc 0] [lindex $loc 1]
      $l setPlacementStatus PLACED
      set src $q
      incr latches
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $src
    set src [[$inst findITerm QN] getNet]
    set src_dom $dom
    set src_clk $clk
    set src_inst $inst
  }
  # scan_out: off its RTL tie, onto the last QN.
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} { ssu_drop_if_dangling $old }
  $out connect $src
  return $latches
}

# A net left with only its driver (a tie cell) loses the driver and is destroyed.
proc ssu_drop_if_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set its [$net getITerms]
  foreach it $its { if {![$it isOutputSignal]} return }
  foreach it $its {
    set i [$it getInst]
    $it disconnect
    ssu_drop_inst_if_unused $i
  }
  odb::dbNet_destroy $net
}
proc ssu_drop_inst_if_unused {inst} {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} return
  }
  odb::dbInst_destroy $inst
}

# ---- Chain trace from the database (what the chain flush test reads) ----
# From a net, through buffers and inverters only, the scan inputs it reaches: SI of a scan flop,
# D of a lockup latch, or a scan_out port. Returns {kind object inversions} items.
proc ssu_scan_reach {net inv {depth 0}} {
  set found {}
  if {$depth > 32} { return $found }
  foreach bt [$net getBTerms] {
    if {[string match scan_out* [$bt getName]]} { lappend found [list port $bt $inv] }
  }
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    set pin [[$it getMTerm] getName]
    set m [[$inst getMaster] getName]
    if {$pin eq "SI" && [ssu_scan_is_flop $inst]} {
      lappend found [list si $inst $inv]
    } elseif {$pin eq "D" && $m eq $::ssu_scan_lockup_master} {
      lappend found [list latch $inst $inv]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $m]} {
      set y [[$inst findITerm Y] getNet]
      if {$y ne "NULL"} {
        set i [expr {[string match INV* $m] ? 1 - $inv : $inv}]
        set found [concat $found [ssu_scan_reach $y $i [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

# Trace every chain and write the chain file; error on a break, a fork or a missed flop.
proc ssu_scan_trace {nchains first file source} {
  set block [ord::get_db_block]
  set nflops 0
  foreach inst [$block getInsts] { if {[ssu_scan_is_flop $inst]} { incr nflops } }
  set f [open $file.tmp w]
  puts $f "# Scan chains of $::ssu_design, traced from $source by flow/lib/scan.tcl (ssu_scan_trace)."
  puts $f "# Generated; do not edit. One header line a chain, then one line an element in shift order:"
  puts $f "#   position instance scan-in-pin scan-out-pin clock-domain inversions"
  puts $f "# inversions: from the chain's scan_in port to the element's scan-in pin, mod 2. SDFH flops have"
  puts $f "# QN only, so each flop inverts; a lockup latch (DLLx1, transparent while CLK is low) does not."
  puts $f "# The header's out_inversions counts from scan_in to scan_out for a bit that passes every element."
  set seen 0
  for {set c 0} {$c < $nchains} {incr c} {
    set bit [expr {$first + $c}]
    set in [$block findBTerm "scan_in\[$bit\]"]
    set net [$in getNet]
    set inv 0
    set elems {}
    set latches 0
    while 1 {
      set r [ssu_scan_reach $net 0]
      if {[llength $r] != 1} {
        close $f
        error "ssu_scan_trace: chain $c: [llength $r] scan inputs reached from net [$net getName]"
      }
      lassign [lindex $r 0] kind obj i
      set inv [expr {($inv + $i) % 2}]
      if {$kind eq "port"} {
        if {[$obj getName] ne "scan_out\[$bit\]"} { close $f; error "ssu_scan_trace: chain $c ends on [$obj getName]" }
        break
      }
      set name [$obj getName]
      set dom [ssu_scan_domain [[$obj findITerm CLK] getNet]]
      if {$kind eq "si"} {
        lappend elems [list $name $name/SI $name/QN $dom $inv]
        set inv [expr {1 - $inv}]
        set net [[$obj findITerm QN] getNet]
        incr seen
      } else {
        lappend elems [list $name $name/D $name/Q $dom $inv]
        set net [[$obj findITerm Q] getNet]
        incr latches
      }
      if {[llength $elems] > 100000} { close $f; error "ssu_scan_trace: chain $c loops" }
    }
    puts $f "chain $c scan_in\[$bit\] scan_out\[$bit\] length [expr {[llength $elems] - $latches}] lockup $latches out_inversions $inv"
    set k 0
    foreach e $elems { puts $f "$k [join $e { }]"; incr k }
    ssu_figure $::ssu_stage scan_chain_${c}_flops "[expr {[llength $elems] - $latches}] (lockup $latches)"
  }
  close $f
  if {$seen != $nflops} { error "ssu_scan_trace: $seen flops on chains, $nflops in the block" }
  file rename -force $file.tmp $file
  puts "ssu: scan: $nchains chains traced, $seen flops, in $file"
}
