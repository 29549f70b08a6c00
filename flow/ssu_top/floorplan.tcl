# ssu_top floorplan (architecture plan 5; specification 13.1; requirements 7; design review DR-10).
# Slices in two rows of four, the north row mirrored (MX) so that lane edges face the die's edges;
# the spine between the rows; the east end full height. Column k joins slices k and k + 4.

# Channel between slices in a row (Exit: at most 12 um).
set ::top_channel 8.0
# Spine height between the rows (design review DR-10: sized at the east mouth by the top's first
# global route). The plan's 90 um overflowed at the mouth on M2 and M4 (record 011); 100 um
# gives the mouth 11% more horizontal tracks and keeps the outline within 1.8-2.2.
set ::top_spine 100.0
# Gap between the last slice column and the east end. The column buses turn north and south there
# to reach the east end's cells over its full height; at 8 um the turn and the mouth shared one
# window of global-route cells (record 011). 20 um lets the buses enter the east end along its
# whole west side. Not a channel between slices (requirements 7 limits those to 12 um).
set ::top_east_gap 20.0
# East end width: address queues, merge, line-write register. The plan's 68 um (plan 5 estimate)
# is twice what its logic takes (record 004, a); 48 um holds it at about 50% and brings the east
# end 20 um closer to the spine's west end (scan and micro-op paths).
set ::top_east 48.0
# Height of the east end's placement region, about the die's centre line: the full core height.
# A shorter region left the detailed placer unable to legalise repair's buffers (record 004, b).
set ::top_east_region_h 245.0
# Rows of top cells between the die's south and north edges and the slice rows: lane port buffers.
set ::top_edge 6.0
# West margin: the spine's west end holds uop_dec and seq; slices start after a narrow strip.
set ::top_west 6.0
# Core inset, as at the slice.
set ::top_margin 1.08
# Halo of rows around each slice (um).
set ::top_slice_halo 1.0
# Halo of the top's M5/M6 straps around each slice (um); pdngen then trims each strap to its last
# via on a row rail, so the straps end on the first row's rails, 1.0-1.3 um from the slice edge.
# No halo leaves the straps too near the slices' M5 pins for the router (record 026); 1.0 um cuts
# them off the first row's VSS rail, over the IR limit (records 031, 034); 0.5 um reaches both
# rails of the first row (record 035).
set ::top_grid_halo 0.5

# Bumps (requirements 8; plan 6): 50 um pitch from the die's origin, first at 25 um; columns
# alternate VDD and VSS. M9 bundles under the columns: 5 straps of 2.0 um (M9's widest, deck rule
# M9.W.5) at 2.2 um spacing span 18.8 um, over the 16 um pad (design review DR-12). At smaller
# gaps pdngen dropped straps (record 001, 3).
set ::top_bump_pitch 50.0
set ::top_bump_first 25.0
set ::top_pad 16.0
set ::top_m9 {2.0 2.2 5}
# M7: 0.544 um straps (the widest of M7's width table) in VDD/VSS pairs every 10.8 um: 10% of the
# tracks, the rest left to the east end's fan-in (Risks). M7 only runs between M8 crossings (6 um).
# M8 carries each VDD column's current up to 50 um sideways, to the midpoint between two VDD
# columns (100 um apart). At about 0.34 ohm a square (8.4e-3 kohm/um at 40 nm, the extraction
# rules) and 2.4 W/mm2 in the slice rows (plan 6), a strap of width w every pitch p drops about
# 11 mV x (p / 10.4 um) x (1.6 um / w): 1.6 um pairs every 10.4 um gave 1.6% of 0.7 V, over the top's
# 1.8% share alone; 2.0 um straps (M8's widest, deck rule M8.W.5) in pairs every 6.0 um give about
# 0.7%. An estimate by hand: the grid's drop is sign-off's ir check, after routing.
set ::top_m7 {0.544 0.544 10.8 2.0}
set ::top_m8 {2.0 1.0 6.0 2.0}

# East-end units (specification 13.1; plan 5): address queues, merge_plan, the column port
# registers of steer, merge_data, lw_out and the credit counter. The flat netlist keeps module
# names on flops only; a unit's registered outputs take the name of the wire they drive at the top
# (col_data: steer's port registers; md_*, ctl_grant, ts_first, cnt: merge_plan's; iss_*:
# merge_data's; lw_*, depth, credit_*: lw_out's). Their flops go to a region over the east end;
# their logic follows them. Without a region these units sat in the middle of the spine (record
# 004). The datapath's root gate and its enable flop stay free: placed in the east end they left
# the clock balance and hold at FF far worse (record 005, c).
set ::top_east_cells {}
set ::top_east_flops {g_addr_q.* u_merge_plan.* u_steer.* u_merge_data.* u_lw_out.* col_data* col_v*
  md_* ctl_grant* ts_first* cnt* st_col_* plan_start_id* pm_busy* pm_stall* iss_* lw_* depth\[*
  credit_w* credit_err*}

proc ssu_block_floorplan {} {
  lassign [ssu_master_size ssu_slice] sw sh
  set ch $::top_channel
  set w [expr {$::top_west + 4 * $sw + 3 * $ch + $::top_east_gap + $::top_east}]
  set h [expr {2 * $::top_edge + 2 * $sh + $::top_spine}]
  set w [expr {ceil($w / 0.108) * 0.108}]
  set h [expr {ceil($h / 0.54) * 0.54}]
  puts "ssu: top die [format %.3f $w] x [format %.3f $h] um, slices [format %.3f $sw] x [format %.3f $sh] um"
  ssu_outline $w $h $::top_margin
  set ::top_die [list $w $h]
  set ::top_slice_x {}
  for {set k 0} {$k < 4} {incr k} {
    set x [expr {$::top_west + $k * ($sw + $ch)}]
    lappend ::top_slice_x $x
    ssu_place_macro u_slice_$k $x $::top_edge R0
    ssu_place_macro u_slice_[expr {$k + 4}] $x [expr {$::top_edge + $sh + $::top_spine}] MX
  }
  ssu_tapcells $::top_slice_halo
  ssu_top_pins $w $h $sw $sh
  ssu_top_clock_root
  ssu_top_regions $w $h $sw $sh
}

# The root clock mux (specification 10.1: an INVx2 and an AO22x2 in clk_rst) beside the clk pin,
# fixed: left to the placer it sat mid-spine, far from the port (record 005, a).
set ::top_root_cells {u_clk_rst.u_root_mux_inv u_clk_rst.u_root_mux}
proc ssu_top_clock_root {} {
  set block [ord::get_db_block]
  set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row NULL
  foreach r [$block getRows] {
    set b [$r getBBox]
    if {$y >= [$b yMin] && $y < [$b yMax]} { set row $r; break }
  }
  if {$row eq "NULL"} { error "ssu_top_clock_root: no row at the clk pin" }
  set site [[$row getSite] getWidth]
  set rb [$row getBBox]
  # two sites off the row's start, past the end cap
  set x [expr {[$rb xMin] + 4 * $site}]
  foreach name $::top_root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ssu_top_clock_root: no instance $name" }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$rb yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
  }
  # A BUFx12 beside the mux drives the root net: the AO22x2 alone drove it at 345 ps of slew
  # (record 005, b).
  set mux [$block findInst u_clk_rst.u_root_mux]
  set root [[$mux findITerm Y] getNet]
  set buf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clkbuf_root_mux]
  set mid [odb::dbNet_create $block clk_root_mux]
  [$mux findITerm Y] disconnect
  [$mux findITerm Y] connect $mid
  [$buf findITerm A] connect $mid
  [$buf findITerm Y] connect $root
  $buf setOrient [$row getOrient]
  $buf setLocation $x [$rb yMin]
  $buf setPlacementStatus FIRM
  puts "ssu: root clock mux and its BUFx12 at ([format %.2f [ssu_um [$rb xMin]]], [format %.2f [ssu_um [$rb yMin]]]) um, beside the clk pin"
}

# Regions (inclusive: members stay inside, other cells may use the room too). The east end: east
# of the last slice column's channel, top_east_region_h tall about the die's centre line, holding
# the east-end flops and the logic of their fan-in cones. Column k: the spine between slices k and k + 4, holding the fan-in
# cones of column k's port registers (col_data, 512 a column): steer's 2:1 column select
# (specification 8.3; plan 5: "one column select and its buffers at each column"). With the flops
# alone in the east end their logic spread along the spine (record 004, c).
proc ssu_top_regions {w h sw sh} {
  set block [ord::get_db_block]
  set m $::top_margin
  set x0 [expr {[lindex $::top_slice_x 3] + $sw + $::top_east_gap}]
  set y0 [expr {$::top_edge + $sh}]
  set y1 [expr {$y0 + $::top_spine}]
  set ec [expr {$h / 2.0}]
  set east [ssu_region east_end $x0 [expr {$ec - $::top_east_region_h / 2.0}] [expr {$w - $m}] \
    [expr {$ec + $::top_east_region_h / 2.0}]]
  for {set k 0} {$k < 4} {incr k} {
    set x [lindex $::top_slice_x $k]
    set col($k) [ssu_region column_$k $x $y0 [expr {$x + $sw}] $y1]
  }
  # Seeds: port registers by column, other east-end flops.
  set taken {}
  set nflops 0
  foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    # odb escapes the brackets of bus bits (col_data\[5\]_reg): match on the plain name
    set name [string map {\\ ""} [$inst getName]]
    foreach p $::top_east_flops {
      if {[string match $p $name]} {
        $east addInst $inst
        dict set taken [$inst getName] 1
        incr nflops
        if {[regexp {^col_data\[([0-9]+)\]_reg$} $name -> bit]} {
          lappend seeds([expr {$bit / 512}]) $inst
        } else {
          lappend seeds(east) $inst
        }
        break
      }
    }
  }
  foreach name $::top_east_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ssu_top_regions: no instance $name" }
    $east addInst $inst
    dict set taken $name 1
  }
  # Column cones first (they take the select cells), then the cones of the flops outside the
  # regions (uop_dec, seq, bist_ctl, clock and reset: logic they share with the east end stays
  # free; in the east end it made uop_valid to uop_ready_reg cross the spine twice, record 004, d),
  # then the east end's.
  for {set k 0} {$k < 4} {incr k} {
    set n [ssu_fanin_cone $seeds($k) $col($k) taken]
    puts "ssu: region column_$k: $n cells of the column select"
    ssu_figure 2_floorplan column_${k}_cells $n
  }
  set others {}
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![dict exists $taken [$inst getName]]} { lappend others $inst }
  }
  set n [ssu_fanin_cone $others "" taken]
  puts "ssu: $n cells in the cones of [llength $others] flops outside the regions (no region)"
  set n [ssu_fanin_cone $seeds(east) $east taken]
  puts "ssu: region east_end x [format %.1f $x0]-[format %.1f [expr {$w - $m}]] um: $nflops flops, $n logic cells"
  ssu_figure 2_floorplan east_end_region_um [format "%.1f %.1f %.1f %.1f" $x0 [expr {$ec - $::top_east_region_h / 2.0}] [expr {$w - $m}] [expr {$ec + $::top_east_region_h / 2.0}]]
  ssu_figure 2_floorplan east_end_flops $nflops
  ssu_figure 2_floorplan east_end_cells $n
}

# Add to group the combinational cells in the fan-in of the seeds' data inputs (not CLK, SI, SE),
# up to flops, clock gates, macros and ports; cells already taken are left where they are. An
# empty group only marks the cells taken.
proc ssu_fanin_cone {seeds group taken_var} {
  upvar $taken_var taken
  set work $seeds
  set n 0
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach it [$inst getITerms] {
      if {![$it isInputSignal] || [[$it getMTerm] getName] in {CLK SI SE}} continue
      set net [$it getNet]
      if {$net eq "NULL"} continue
      set drv [ssu_net_driver $net]
      if {$drv eq "NULL"} continue
      set d [$drv getInst]
      set dn [$d getName]
      if {[dict exists $taken $dn]} continue
      set dm [$d getMaster]
      if {[$dm isBlock] || [regexp {^(DFF|SDF|ICG|TIE|TAP)} [$dm getName]]} continue
      dict set taken $dn 1
      if {$group ne ""} { $group addInst $d }
      incr n
      lappend work $d
    }
  }
  return $n
}

# After global placement: how many of each region's members lie inside it (a figure), then the
# regions are dropped: the detailed placer with them kept did not finish a first legalisation
# (record 004, e); global placement has put the members in place, and legalisation moves them a
# few sites at most.
proc ssu_block_after_global_place {} {
  set block [ord::get_db_block]
  foreach r [$block getRegions] {
    set name [$r getName]
    set in 0
    set all 0
    set box [lindex [$r getBoundaries] 0]
    foreach g [$r getGroups] {
      foreach inst [$g getInsts] {
        incr all
        set b [$inst getBBox]
        if {[$b xMin] >= [$box xMin] && [$b xMax] <= [$box xMax] && [$b yMin] >= [$box yMin] && [$b yMax] <= [$box yMax]} { incr in }
      }
    }
    ssu_figure $::ssu_stage region_${name}_inside "$in of $all"
  }
  foreach g [$block getGroups] { odb::dbGroup_destroy $g }
  foreach r [$block getRegions] { odb::dbRegion_destroy $r }
  ssu_top_split_ties
}

# One tie cell for each load, beside it. Synthesis maps every constant to one tie cell
# (hilomap -singleton); at the top one TIELO drove output buffers across the whole die, which
# repair_design does not mend on a tie cell's net (record 012).
proc ssu_top_split_ties {} {
  foreach {master port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$master/$port] 0]
  }
}

# An inclusive region over a rectangle (um) and its group; returns the group.
proc ssu_region {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set r [odb::dbRegion_create $block $name]
  odb::dbBox_create $r [ssu_dbu $x0] [ssu_dbu $y0] [ssu_dbu $x1] [ssu_dbu $y1]
  return [odb::dbGroup_create $r $name]
}

# Lane pins of lane l under slice l (south, lanes 0-3) or over slice l (north, lanes 4-7), over
# the middle 60% of the slice's width, around its own lane pins (the slice's placer packs those
# into about 7 um, too short for the top's 70 pins at M5's pitch); line writes east over the full
# height; micro-ops, status, test, clocks and reset west along the spine.
proc ssu_top_pins {w h sw sh} {
  lassign [ssu_slice_lane_span] px0 px1
  set lx0 [expr {min($px0, 0.2 * $sw)}]
  set lx1 [expr {max($px1, 0.8 * $sw)}]
  for {set l 0} {$l < 8} {incr l} {
    set x [lindex $::top_slice_x [expr {$l % 4}]]
    set names [list lane_valid\[$l\] lane_ready\[$l\]]
    for {set b 0} {$b < 64} {incr b} { lappend names lane_data\[[expr {64 * $l + $b}]\] }
    for {set b 0} {$b < 4} {incr b} { lappend names lane_tag\[[expr {4 * $l + $b}]\] }
    set side [expr {$l < 4 ? "bottom" : "top"}]
    set_io_pin_constraint -pin_names $names -region $side:[expr {$x + $lx0}]-[expr {$x + $lx1}]
  }
  ssu_pins_on {lw_*} right $::top_edge [expr {$h - $::top_edge}]
  set s0 [expr {$::top_edge + $sh}]
  ssu_pins_on {uop_* st_* scan_* clk scan_clk rst_n} left $s0 [expr {$s0 + $::top_spine}]
  ssu_place_pins
}

# x-span of the slice's lane pins in its own frame (the same under R0 and MX).
proc ssu_slice_lane_span {} {
  set m [[ord::get_db] findMaster ssu_slice]
  set x0 1e9
  set x1 -1e9
  foreach mt [$m getMTerms] {
    if {![string match lane_* [$mt getName]]} continue
    set b [$mt getBBox]
    set x0 [expr {min($x0, [ssu_um [$b xMin]])}]
    set x1 [expr {max($x1, [ssu_um [$b xMax]])}]
  }
  if {$x0 > $x1} { error "ssu_slice_lane_span: the slice's LEF has no lane pins" }
  return [list $x0 $x1]
}

# The top's part of the one grid (flow/lib/pdn.tcl): rails and M5/M6 mesh in the spine and east
# end, M7 over everything (landing on the slices' M6 pins), M8, and the M9 bump bundles; then the
# sign-off source points read back from the drawn M9.
proc ssu_block_pdn {} {
  lassign $::top_die w h
  ssu_pdn_nets
  ssu_pdn_rows core ""
  ssu_pdn_upper core $::top_m7 $::top_m8
  lassign $::top_m9 mw ms mn
  ssu_pdn_bump_straps core $::top_bump_first $::top_bump_pitch $mw $ms $mn $::top_margin
  ssu_top_pdn_slices
  pdngen
  set span [expr {$mn * $mw + ($mn - 1) * $ms}]
  set ncols [expr {int(floor(($w - $::top_margin - $span / 2.0 - $::top_bump_first) / $::top_bump_pitch)) + 1}]
  set nrows [expr {int(floor(($h - $::top_pad / 2.0 - $::top_bump_first) / $::top_bump_pitch)) + 1}]
  ssu_pdn_sources $::ssu_build/power_sources.toml $::top_bump_first $::top_bump_first $::top_bump_pitch \
    $ncols $nrows $::top_pad
}

# The top's M7 straps land on each slice's M6 supply pins. The halo keeps the core grid's M5/M6
# straps top_grid_halo away from the slice outline (pdngen cuts the core grid around a macro
# by the halo of the macro's grid).
proc ssu_top_pdn_slices {} {
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells ssu_slice -grid_over_pg_pins \
    -halo $::top_grid_halo
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
}

# The spine's east mouth (design review DR-10): an 8 um wide window from the east edge of the last
# slice column, between the rows. Its routing usage from the placement's global route sizes the spine.
proc ssu_block_congestion_figures {csv stage} {
  set block [ord::get_db_block]
  set s3 [[$block findInst u_slice_3] getBBox]
  set s7 [[$block findInst u_slice_7] getBBox]
  set x0 [ssu_um [$s3 xMax]]
  set window [list $x0 [ssu_um [$s3 yMax]] [expr {$x0 + 8.0}] [ssu_um [$s7 yMin]]]
  lassign [ssu_congestion_window $csv $window] mean top n
  ssu_figure $stage east_mouth_window_um [join [lmap v $window {format %.1f $v}] " "]
  ssu_figure $stage east_mouth_usage_mean_pct [format %.1f $mean]
  ssu_figure $stage east_mouth_usage_max_pct [format %.1f $top]
}
