# Astilbe-SSU: the placed slice and the flow's settings held to the floorplan and scan targets, and
# the flow's own stops on a placed database (checks/README.md, section 5). OpenROAD, run by
# checks/placed/run.sh, one part a session.
#   PART=floorplan  FLOORPLAN_DB: die area, utilisation and rows at floorplan
#   PART=layout  PLACED_DB: SRAMs, halos, pins, layers, chains, supplies, legal cells
#   PART=sdc     PLACED_DB, MODE (func or shift), SDC, KIT_LIB_DIR, SRAM_VIEW_SS: the SDC on the placed
#                netlist: objects it names that match nothing; in func, unconstrained endpoints and
#                registers no clock reaches
# Each check prints "placed: NAME: PASS|FAIL: detail". Exit 0 all pass, 1 one fails, 2 the part
# could not run (a missing file or setting, a Tcl error).

set ::results {}
proc result {name ok detail} {
  lappend ::results [list $name $ok]
  puts "placed: $name: [expr {$ok ? "PASS" : "FAIL"}]: $detail"
}
proc cannot {msg} {
  puts "placed: CANNOT RUN: $msg"
  exit 2
}
proc env_of {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot "environment variable $name not set" }
  return $::env($name)
}
proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} { cannot "missing or empty file $path" }
  return $path
}
proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# A plain setting "set ::NAME VALUE" of a flow file, read as text (setup.tcl files are also read by
# Yosys; sourcing the top's needs the slice's views). Exactly one such line must exist.
proc setting {file name} {
  set f [open [need_file $file]]
  set text [read $f]
  close $f
  set hits [regexp -all -inline -line "^\\s*set\\s+::${name}\\s+(\\S+)" $text]
  if {[llength $hits] != 2} { cannot "$file: [expr {[llength $hits] / 2}] settings of ::$name, expected 1" }
  return [lindex $hits 1]
}
# A key of a TOML section (signoff limits, read as text): `key = "value"` or `key = number`.
proc toml_value {file section key} {
  set f [open [need_file $file]]
  set in 0
  set val ""
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*\[+([^\]]+)\]+} $line -> sec]} { set in [expr {$sec eq $section}]; continue }
    if {$in && [regexp "^\\s*${key}\\s*=\\s*\"?(\[^\"#\\s\]+)\"?" $line -> v]} { set val $v }
  }
  close $f
  if {$val eq ""} { cannot "$file: no $key in \[$section\]" }
  return $val
}
# The [[goal]] of a figure in the limits: {min max}.
proc goal_bounds {file figure} {
  set f [open [need_file $file]]
  set text [read $f]
  close $f
  if {![regexp "figure\\s*=\\s*\"$figure\"\\s*\\nmin\\s*=\\s*(\[0-9.\]+)\\s*\\nmax\\s*=\\s*(\[0-9.\]+)" $text -> lo hi]} {
    cannot "$file: no \[\[goal\]\] for $figure with min and max"
  }
  return [list $lo $hi]
}

# Boxes as {x0 y0 x1 y1} in um.
proc ubox {b} { return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc grow {b d} {
  lassign $b x0 y0 x1 y1
  return [list [expr {$x0 - $d}] [expr {$y0 - $d}] [expr {$x1 + $d}] [expr {$y1 + $d}]]
}

# ---------------------------------------------------------------- targets and their sources
# Utilisation at floorplan: the band of the locked limits (signoff/ssu_slice.limits.toml, outline
# at RTL freeze: 53.6% to 54.9%) around the requirements' 54% (Exit); cells, taps and SRAMs over
# the core, as the flow and sign-off count it.
set ::util_band {53.6 54.9}
set ::slice_limits signoff/ssu_slice.limits.toml
set ::top_limits signoff/ssu_top.limits.toml
# Layers (requirements 7): slices route signals on M1-M6, the top on M1-M7.
set ::required_layer {ssu_slice M6 ssu_top M7}
# Chains (specification 12.1): four a slice, eight in the top, at most about 1,000 flops each.
set ::required_chains {ssu_slice 4 ssu_top 8}
set ::chain_ceiling 1000
# SRAMs (architecture plan 2 and 5; specification 13.2): four, along the lane edge; west pair MY,
# east pair R0, pins facing the slice centre; rows stop 2 um short of them (flow/lib/floorplan.tcl,
# ssu_tapcells' halo).
set ::srams 4
set ::sram_master fakeregfile_64x64
set ::halo_um 2.0

set ::fp_tcl flow/ssu_slice/floorplan.tcl

# ---- Floorplan figures, from the floorplan database
proc part_floorplan {} {
  set fp_db [need_file [env_of FLOORPLAN_DB]]
  set fp_tcl $::fp_tcl
  read_db $fp_db
  set block [ord::get_db_block]
  if {[$block getName] ne "ssu_slice"} { cannot "$fp_db holds [$block getName], not ssu_slice" }
  set die [ubox [$block getDieArea]]
  set core [ubox [$block getCoreArea]]
  set die_area [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isFiller]} continue
    set area [expr {$area + [um [$m getWidth]] * [um [$m getHeight]]}]
  }
  set util [expr {100.0 * $area / $core_area}]
  lassign [goal_bounds $::slice_limits die_area_um2] lo hi
  result die_area [expr {$die_area >= $lo && $die_area <= $hi}] \
    [format "die %.3f x %.3f um = %.1f um2; the locked goal %s to %s um2 (%s)" \
      [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] $die_area $lo $hi $::slice_limits]
  lassign $::util_band ulo uhi
  result utilisation [expr {$util >= $ulo && $util <= $uhi}] \
    [format "%.2f%% at floorplan (%.1f um2 of cells, taps and SRAMs over a %.1f um2 core); band %s%% to %s%% (Exit: 54%%)" \
      $util $area $core_area $ulo $uhi]
  set target [setting $fp_tcl slice_util]
  result util_setting [expr {abs($target - 0.54) < 1e-9}] "$fp_tcl slice_util $target; the requirements' 0.54 (Exit)"
  # rows keep out of each SRAM's halo
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} { lappend rams [list $inst [ubox [$inst getBBox]]] }
  }
  set bad {}
  foreach r [$block getRows] {
    set rb [ubox [$r getBBox]]
    foreach ram $rams {
      if {[overlap $rb [grow [lindex $ram 1] [expr {$::halo_um - 0.001}]]]} { lappend bad "[$r getName] at [lindex [lindex $ram 0] 0]" }
    }
  }
  result halo_rows [expr {[llength $rams] > 0 && ![llength $bad]}] \
    "[llength [$block getRows]] rows, [llength $bad] within $::halo_um um of an SRAM[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"

}

# ---- The placed database
proc part_layout {} {
  set pl_db [need_file [env_of PLACED_DB]]
  set fp_tcl $::fp_tcl
  read_db $pl_db
  set block [ord::get_db_block]
  if {[$block getName] ne "ssu_slice"} { cannot "$pl_db holds [$block getName], not ssu_slice" }
  set core [ubox [$block getCoreArea]]
  set die [ubox [$block getDieArea]]

  # SRAMs: count, placed and fixed, inside the core, no overlap, orientation the LEF allows
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend rams [list $inst [ubox [$inst getBBox]]] }
  }
  set msgs {}
  if {[llength $rams] != $::srams} { lappend msgs "[llength $rams] macros, not $::srams" }
  foreach ram $rams {
    lassign $ram inst b
    set n [$inst getName]
    set m [$inst getMaster]
    if {[$m getName] ne $::sram_master} { lappend msgs "$n is a [$m getName]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend msgs "$n is [$inst getPlacementStatus], not fixed" }
    lassign $b x0 y0 x1 y1
    lassign $core c0 c1 c2 c3
    if {$x0 < $c0 - 1e-6 || $y0 < $c1 - 1e-6 || $x1 > $c2 + 1e-6 || $y1 > $c3 + 1e-6} { lappend msgs "$n at $b outside the core $core" }
    set o [$inst getOrient]
    set allowed {R0}
    if {[$m getSymmetryY]} { lappend allowed MY }
    if {[$m getSymmetryX]} { lappend allowed MX }
    if {[$m getSymmetryX] && [$m getSymmetryY]} { lappend allowed R180 }
    if {$o ni $allowed} { lappend msgs "$n in $o, which its LEF's symmetry does not allow ($allowed)" }
  }
  for {set i 0} {$i < [llength $rams]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $rams]} {incr j} {
      if {[overlap [lindex $rams $i 1] [lindex $rams $j 1]]} {
        lappend msgs "[[lindex $rams $i 0] getName] overlaps [[lindex $rams $j 0] getName]"
      }
    }
  }
  result macros_legal [expr {![llength $msgs]}] \
    "[llength $rams] SRAMs, fixed, inside the core, apart[expr {[llength $msgs] ? "; [join $msgs {; }]" : ""}]"

  # orientation by position: west pair MY, east pair R0; signal pins facing the slice centre
  set by_x [lsort -real -index {1 0} $rams]
  set cx [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
  set msgs {}
  set k 0
  foreach ram $by_x {
    lassign $ram inst b
    set want [expr {$k < 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} { lappend msgs "[$inst getName] at x [format %.3f [lindex $b 0]] in [$inst getOrient], not $want" }
    # mean x of the macro's signal pins, in the die
    set sx 0.0
    set np 0
    foreach it [$inst getITerms] {
      if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
      set pb [$it getBBox]
      set sx [expr {$sx + [um [expr {([$pb xMin] + [$pb xMax]) / 2}]]}]
      incr np
    }
    set mid [expr {([lindex $b 0] + [lindex $b 2]) / 2.0}]
    if {!$np} { lappend msgs "[$inst getName] has no signal pin shapes" } else {
      set px [expr {$sx / $np}]
      if {($px - $mid) * ($cx - $mid) <= 0} {
        lappend msgs "[$inst getName]'s pins (mean x [format %.3f $px]) face away from the slice centre ([format %.3f $cx])"
      }
    }
    incr k
  }
  result macro_orientation [expr {![llength $msgs] && [llength $rams] == $::srams}] \
    "west pair MY, east pair R0, pins facing the centre[expr {[llength $msgs] ? "; [join $msgs {; }]" : ""}]"

  # halos and the pin channels: no cell within the halo; each outer SRAM's pin side has its channel
  set bad {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set ib [ubox [$inst getBBox]]
    foreach ram $rams {
      if {[overlap $ib [grow [lindex $ram 1] [expr {$::halo_um - 0.001}]]]} { lappend bad [$inst getName] }
    }
  }
  result halo_cells [expr {![llength $bad]}] "cells within $::halo_um um of an SRAM: [llength $bad][expr {[llength $bad] ? " ([lrange $bad 0 4])" : ""}]"
  set ch [setting $fp_tcl slice_sram_channel]
  set msgs {}
  if {[llength $by_x] == 4} {
    foreach {a b} {0 1 2 3} {
      set g [expr {[lindex $by_x $b 1 0] - [lindex $by_x $a 1 2]}]
      if {$g < $ch - 0.001} { lappend msgs [format "channel %s-%s %.3f um" [[lindex $by_x $a 0] getName] [[lindex $by_x $b 0] getName] $g] }
      lappend gaps [format %.3f $g]
    }
  } else { lappend msgs "no SRAM pairs"; set gaps {} }
  result sram_channels [expr {![llength $msgs]}] "gaps of the west and east pairs [join $gaps {, }] um; the flow's slice_sram_channel $ch um ($fp_tcl)[expr {[llength $msgs] ? "; [join $msgs {; }]" : ""}]"

  # pin sides: lane pins on the lane edge (south) between the inner SRAMs, the rest on the
  # spine-facing edge (north); every port has a pin (specification 13.2; flow/ssu_slice/floorplan.tcl)
  set msgs {}
  set n_lane 0
  set n_spine 0
  if {[llength $by_x] == 4} {
    set lx0 [lindex $by_x 1 1 2]
    set lx1 [lindex $by_x 2 1 0]
  } else { set lx0 0; set lx1 0 }
  foreach bt [$block getBTerms] {
    set n [$bt getName]
    if {[[$bt getNet] getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bp [$bt getBPins] { foreach bx [$bp getBoxes] { lappend boxes [ubox $bx] } }
    if {![llength $boxes]} { lappend msgs "$n has no pin"; continue }
    set lane [string match lane_* $n]
    foreach bx $boxes {
      lassign $bx x0 y0 x1 y1
      if {$lane} {
        if {abs($y0 - [lindex $die 1]) > 1e-6} { lappend msgs "$n at y [format %.3f $y0], not on the lane edge"; break }
        if {$x0 < $lx0 || $x1 > $lx1} { lappend msgs "$n at x [format %.3f $x0], outside the inner SRAMs' span $lx0-$lx1"; break }
      } elseif {abs($y1 - [lindex $die 3]) > 1e-6} {
        lappend msgs "$n at y [format %.3f $y1], not on the spine-facing edge"; break
      }
    }
    if {$lane} { incr n_lane } else { incr n_spine }
  }
  result pin_sides [expr {![llength $msgs] && $n_lane > 0 && $n_spine > 0}] \
    "$n_lane lane pins on the south edge within x [format %.3f $lx0]-[format %.3f $lx1], $n_spine on the north edge[expr {[llength $msgs] ? "; [llength $msgs] misplaced: [lrange $msgs 0 4]" : ""}]"

  # layers: the setups and the limits against the requirements; nothing of the slice above its layer
  set msgs {}
  foreach {blk req} $::required_layer {
    set s [setting flow/$blk/setup.tcl ssu_max_layer]
    set l [toml_value [expr {$blk eq "ssu_slice" ? $::slice_limits : $::top_limits}] routing top_layer]
    if {$s ne $req} { lappend msgs "flow/$blk/setup.tcl ssu_max_layer $s, the requirements' $req" }
    if {$l ne $req} { lappend msgs "$blk limits top_layer $l, the requirements' $req" }
    lappend figs "$blk M1-$s"
  }
  set tech [[ord::get_db] getTech]
  set top_n [[$tech findLayer [dict get $::required_layer ssu_slice]] getRoutingLevel]
  set supply_top [toml_value $::slice_limits routing top_supply_layer]
  set supply_n [[$tech findLayer $supply_top] getRoutingLevel]
  foreach bt [$block getBTerms] {
    foreach bp [$bt getBPins] {
      foreach bx [$bp getBoxes] {
        set ly [$bx getTechLayer]
        set lim [expr {[[$bt getNet] getSigType] in {POWER GROUND} ? $supply_n : $top_n}]
        if {[$ly getRoutingLevel] > $lim} { lappend msgs "pin [$bt getName] on [$ly getName]" }
      }
    }
  }
  foreach net [$block getNets] {
    foreach sw [$net getSWires] {
      foreach w [$sw getWires] {
        set ly [$w getTechLayer]
        if {$ly eq "NULL" || [$ly getRoutingLevel] == 0} continue
        if {[$ly getRoutingLevel] > $supply_n} { lappend msgs "[$net getName] strap on [$ly getName]"; break }
      }
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend msgs "[$net getName] routed at placement" }
  }
  result layers [expr {![llength $msgs]}] \
    "[join $figs {, }] (requirements 7); slice pins up to [dict get $::required_layer ssu_slice], straps up to $supply_top[expr {[llength $msgs] ? "; [lrange $msgs 0 4]" : ""}]"

  # scan settings of both levels against the specification
  set msgs {}
  foreach {blk req} $::required_chains {
    set c [setting flow/$blk/setup.tcl ssu_scan_chains]
    set l [setting flow/$blk/setup.tcl ssu_scan_max_len]
    if {$c != $req} { lappend msgs "flow/$blk/setup.tcl ssu_scan_chains $c, the specification's $req" }
    if {$l > $::chain_ceiling} { lappend msgs "flow/$blk/setup.tcl ssu_scan_max_len $l, over $::chain_ceiling" }
    lappend sf "$blk $c chains of at most $l"
  }
  result scan_settings [expr {![llength $msgs]}] "[join $sf {, }] (specification 12.1)[expr {[llength $msgs] ? "; [join $msgs {; }]" : ""}]"

  check_chains $block
  check_supplies $block
  # cells placed legally (the placer's own check, which the stage ran before writing)
  set rc [catch {check_placement -verbose} res]
  result cells_legal [expr {$rc == 0}] [expr {$rc ? "check_placement: $res" : "check_placement finds no violation"}]
}

# ---- Chains, traced from the placed database (independent of the stitching code): from each
# scan_in port through scan flops (SI to QN), lockup latches (D to Q), buffers and inverters, to a
# scan_out port.
proc chain_sinks {net depth} {
  set found {}
  if {$depth > 32} { return $found }
  foreach bt [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bt getName]]} { lappend found [list port $bt] }
  }
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    set pin [[$it getMTerm] getName]
    if {[string match SDFH* $m] && $pin eq "SI"} { lappend found [list flop $inst]
    } elseif {[string match DLL* $m] && $pin eq "D"} { lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $m] && $pin eq "A"} {
      set y [[$inst findITerm Y] getNet]
      if {$y ne "NULL"} { lappend found {*}[chain_sinks $y [expr {$depth + 1}]] }
    }
  }
  return $found
}
proc check_chains {block} {
  set n_ports 0
  foreach bt [$block getBTerms] { if {[string match {scan_in\[*\]} [$bt getName]]} { incr n_ports } }
  set req [dict get $::required_chains ssu_slice]
  set setup_len [setting flow/ssu_slice/setup.tcl ssu_scan_max_len]
  set no_last [setting flow/ssu_slice/setup.tcl ssu_scan_no_last]
  set no_last [string trim $no_last "{}"]
  set msgs {}
  set lens {}
  array set on {}
  for {set k 0} {$k < $n_ports} {incr k} {
    set bt [$block findBTerm "scan_in\[$k\]"]
    set net [$bt getNet]
    set flops 0
    set latches 0
    set last ""
    set end ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set s [chain_sinks $net 0]
      if {[llength $s] != 1} {
        lappend msgs "chain $k after [expr {$last eq "" ? "scan_in\[$k\]" : $last}]: [llength $s] scan sinks ([lrange [lmap x $s {lindex $x 0}] 0 3])"
        break
      }
      lassign [lindex $s 0] kind obj
      if {$kind eq "port"} { set end [$obj getName]; break }
      set n [$obj getName]
      if {[info exists on($n)]} { lappend msgs "chain $k meets $n twice (chain $on($n))"; break }
      set on($n) $k
      if {$kind eq "flop"} {
        incr flops
        set last $n
        set net [[$obj findITerm QN] getNet]
      } else {
        incr latches
        set net [[$obj findITerm Q] getNet]
      }
    }
    if {$end ne "scan_out\[$k\]"} { lappend msgs "chain $k ends at [expr {$end eq "" ? "no port" : $end}]" }
    if {$flops > $::chain_ceiling || $flops > $setup_len} { lappend msgs "chain $k has $flops flops" }
    if {[string match $no_last $last]} { lappend msgs "chain $k ends on $last, a synchroniser stage" }
    lappend lens "$flops ($latches lockup)"
  }
  set total 0
  set off {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr total
    if {![info exists on([$inst getName])]} { lappend off [$inst getName] }
  }
  if {$n_ports != $req} { lappend msgs "$n_ports scan_in ports, the specification's $req" }
  if {[llength $off]} { lappend msgs "[llength $off] of $total flops on no chain ([lrange $off 0 2])" }
  result scan_chains [expr {![llength $msgs] && $total > 0}] \
    "$n_ports chains: [join $lens {, }] flops; $total scan flops; at most $::chain_ceiling a chain (specification 12.1)[expr {[llength $msgs] ? "; [join [lrange $msgs 0 5] {; }]" : ""}]"
}

# ---- Supplies: every supply pin of every instance on a supply net of its kind, each supply net
# with a port, and its shapes connected (check_power_grid).
proc check_supplies {block} {
  set msgs {}
  set n 0
  foreach inst [$block getInsts] {
    foreach it [$inst getITerms] {
      set t [[$it getMTerm] getSigType]
      if {$t ni {POWER GROUND}} continue
      incr n
      set net [$it getNet]
      if {$net eq "NULL"} { lappend msgs "[$inst getName]/[[$it getMTerm] getName] unconnected"; continue }
      if {[$net getSigType] ne $t} { lappend msgs "[$inst getName]/[[$it getMTerm] getName] ($t) on [$net getName] ([$net getSigType])" }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend nets [$net getName]
    if {![llength [$net getBTerms]]} { lappend msgs "[$net getName] has no port" }
    if {[catch {check_power_grid -net [$net getName]} ok] || !$ok} { lappend msgs "check_power_grid [$net getName]: $ok" }
  }
  if {[llength $nets] < 2} { lappend msgs "supply nets: $nets" }
  result supplies [expr {![llength $msgs]}] \
    "$n supply pins on [join $nets {, }], each net with a port, check_power_grid on each[expr {[llength $msgs] ? "; [llength $msgs] faults: [lrange $msgs 0 4]" : " (connected)"}]"
}

# ---- The SDC on the placed netlist, one mode a session
proc part_sdc {} {
  source flow/lib/kit.tcl
  set mode [env_of MODE]
  set sdc [need_file [env_of SDC]]
  source $::ssu_platform/liberty_suppressions.tcl
  foreach lib [ssu_kit_libs [env_of KIT_LIB_DIR] SS {RVT LVT SLVT}] { read_liberty [need_file $lib] }
  read_liberty [need_file [env_of SRAM_VIEW_SS]]
  read_db [need_file [env_of PLACED_DB]]
  set ::SIGNOFF_MODE $mode
  sta::redirect_string_begin
  set rc [catch {read_sdc $sdc} res]
  set said [sta::redirect_string_end]
  set warns [lsearch -all -inline -regexp [split $said "\n"] {WARNING|ERROR|not found|no valid objects}]
  if {$rc} { lappend warns "read_sdc stopped: $res" }
  result sdc_objects_$mode [expr {![llength $warns]}] \
    "$sdc in $mode: [llength $warns] warnings or errors[expr {[llength $warns] ? ": [join [lrange $warns 0 4] { | }]" : " (every object it names exists)"}]"
  if {$mode eq "func"} {
    set errs [sta::check_timing_cmd 0 0 0 1 1 0 0]
    set lines {}
    foreach e $errs { lappend lines "[lindex $e 0] [lrange $e 1 3]" }
    result endpoints_func [expr {![llength $errs] && !$rc}] \
      "unconstrained endpoints and registers without a clock: [llength $errs] groups[expr {[llength $lines] ? ": [join $lines { | }]" : ""}]"
  } else {
    puts "placed: endpoints_$mode: not judged here: OpenSTA passes no edge through a kit clock gate whose SE is held at 1 (checks/README.md 2.1); sign-off's early run judges shift"
  }
}

if {[catch {
  switch [env_of PART] {
    floorplan { part_floorplan }
    layout { part_layout }
    sdc { part_sdc }
    default { cannot "PART must be floorplan, layout or sdc" }
  }
} err]} {
  puts "placed: CANNOT RUN: $err"
  puts $::errorInfo
  exit 2
}
set failed [llength [lsearch -all -index 1 $::results 0]]
puts "placed: $::env(PART)[expr {[info exists ::env(MODE)] && $::env(PART) eq "sdc" ? " $::env(MODE)" : ""}]: [llength $::results] checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
