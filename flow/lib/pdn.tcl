# Power grid: one design for slices and top (requirements 8; architecture plan 6; design review DR-12).
#   M1/M2  cell rails, every row                         slices and top
#   M5/M6  block mesh, 5.4 um pitch                      slices and top; slice supply pins on M6
#   M7     vertical straps over the whole top            top; joins the slices' M6 pins
#   M8     horizontal straps, sized for the slice rows   top
#   M9     vertical straps under the bump columns        top; each bundle one net, wider than a pad
# Bumps: 50 um pitch from the die's origin (first at 25 um), columns alternate VDD and VSS.

# Supply nets and global connections; run again after any cell is added.
proc ssu_pdn_nets {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails and the M5/M6 mesh of a block's rows (the platform's stock M1-M2-M5-M6 pitches).
# pins: the layer whose straps become the block's supply pins, or "" at the top.
proc ssu_pdn_rows {grid pins} {
  set pin_args [expr {$pins eq "" ? {} : [list -pins $pins]}]
  define_pdn_grid -name $grid -voltage_domains CORE {*}$pin_args
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# The staging SRAMs' M4 supply bars join the M5 mesh above them (2 um halo keeps their pins reachable).
proc ssu_pdn_sram {} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Top straps M7-M9 over the whole core, joined to the M5/M6 mesh of the top's rows.
# m7 and m8: {width spacing pitch offset} of a VDD/VSS pair.
proc ssu_pdn_upper {grid m7 m8} {
  lassign $m7 w s p o
  add_pdn_stripe -grid $grid -layer M7 -width $w -spacing $s -pitch $p -offset $o
  lassign $m8 w s p o
  add_pdn_stripe -grid $grid -layer M8 -width $w -spacing $s -pitch $p -offset $o
  # V6 cuts 78 nm apart: pdngen's default 34 nm breaks the deck's V6 spacing (closing notes, asap7).
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# M9 bundles under the bump columns: n straps of width w and spacing s to a column, centred on it.
# The first column (x0, VDD) and the second (x0 + pitch, VSS) repeat every 2 pitch, so each
# bundle is one net. cx0: the core's left edge, from which pdngen counts offsets.
proc ssu_pdn_bump_straps {grid x0 pitch w s n cx0} {
  set span [expr {$n * $w + ($n - 1) * $s}]
  foreach net {VDD VSS} c {0 1} {
    set left [expr {$x0 + $c * $pitch - $span / 2.0}]
    for {set k 0} {$k < $n} {incr k} {
      # pdngen's offset places the strap's centre line.
      set off [expr {$left + $w / 2.0 + $k * ($w + $s) - $cx0}]
      add_pdn_stripe -grid $grid -layer M9 -width $w -pitch [expr {2 * $pitch}] -offset $off -nets $net
    }
  }
  # V8 cuts 114 nm apart: the default array fails the GDS wire check (closing notes, power).
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  return $span
}

# M9 strap shapes of a net in the database: list of {x0 y0 x1 y1} in um.
proc ssu_pdn_m9_boxes {net_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [ssu_um [$box xMin]] [ssu_um [$box yMin]] [ssu_um [$box xMax]] [ssu_um [$box yMax]]]
    }
  }
  return $boxes
}

# Source points for sign-off's IR check, spread over each bump's pad: four points along every M9
# strap of the bump's net under the pad (on its centre line, or where an outer strap reaches under
# the pad's edge, 0.2 um inside it), read back from the drawn grid.
# Writes a TOML fragment ([power] sources.VDD / sources.VSS: layer, x, y in um) that the sign-off
# configuration includes. Bumps: columns from x0, rows from y0, at pitch; column 0 is VDD.
proc ssu_pdn_sources {toml x0 y0 pitch ncols nrows pad} {
  set pts {VDD {} VSS {}}
  foreach net {VDD VSS} { set boxes($net) [ssu_pdn_m9_boxes $net] }
  for {set c 0} {$c < $ncols} {incr c} {
    set net [expr {$c % 2 ? "VSS" : "VDD"}]
    set xc [expr {$x0 + $c * $pitch}]
    for {set r 0} {$r < $nrows} {incr r} {
      set yc [expr {$y0 + $r * $pitch}]
      set n 0
      foreach b $boxes($net) {
        lassign $b bx0 by0 bx1 by1
        set x [expr {min(max(($bx0 + $bx1) / 2.0, $xc - $pad / 2.0 + 0.2), $xc + $pad / 2.0 - 0.2)}]
        if {$x <= $bx0 || $x >= $bx1} continue
        foreach dy {-0.375 -0.125 0.125 0.375} {
          set y [expr {$yc + $dy * $pad}]
          if {$y < $by0 || $y > $by1} continue
          dict lappend pts $net [list [format %.3f $x] [format %.3f $y]]
          incr n
        }
      }
      if {!$n} { error "ssu_pdn_sources: no $net M9 strap under the bump at ($xc, $yc)" }
    }
  }
  set f [open $toml w]
  puts $f "# Generated by flow/lib/pdn.tcl (ssu_pdn_sources) from the grid it feeds; do not edit."
  puts $f "# Bumps at $pitch um pitch from ($x0, $y0) um: $ncols columns alternating VDD and VSS, $nrows rows;"
  puts $f "# four points on each M9 strap under each ${pad} um pad (design review DR-12)."
  puts $f "\[power\]"
  foreach net {VDD VSS} {
    set items {}
    foreach p [dict get $pts $net] { lappend items "\[\"M9\", [lindex $p 0], [lindex $p 1]\]" }
    puts $f "sources.$net = \[[join $items {, }]\]"
  }
  close $f
  puts "ssu: [llength [dict get $pts VDD]] VDD and [llength [dict get $pts VSS]] VSS source points in $toml"
}
