# Astilbe-SSU checks: a level's own figures from its database (requirements 7 and Exit).
#   BLOCK, STAGE   the database build/BLOCK/STAGE.odb       OUT  folder for figures.txt
# Cells: every instance but macros and physical cells (taps, fill, decap). Utilisation: cells, taps
# and macros over the core, as the flow and sign-off count it. At the top: the slices' outlines and
# the channels between neighbouring slices in a row, the spine between the rows.
source checks/lib/common.tcl

set block [chk_env BLOCK]
set stage [chk_env STAGE]
set out [chk_env OUT]
file mkdir $out
set figs $out/figures.txt
file delete $figs
read_db [chk_need [chk_env BUILD_DIR]/$block/$stage.odb "database"]
set db_block [ord::get_db_block]
if {[$db_block getName] ne $block} { chk_fail "database holds [$db_block getName], not $block" }
chk_figure $figs database "[chk_env BUILD_DIR]/$block/$stage.odb"

array set n {all 0 R 0 L 0 SL 0 other 0 taps 0 physical 0 macros 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$db_block getInsts] {
  set m [$inst getMaster]
  set a [expr {[chk_um [$m getWidth]] * [chk_um [$m getHeight]]}]
  set name [$m getName]
  if {[$m isBlock]} {
    incr n(macros)
    set macro_area [expr {$macro_area + $a}]
    lappend macros $inst
    continue
  }
  if {[$m getType] eq "CORE_WELLTAP"} { incr n(taps); set tap_area [expr {$tap_area + $a}]; continue }
  if {[$m isFiller] || [regexp {^(FILLER|DECAP)} $name]} { incr n(physical); continue }
  incr n(all)
  set cell_area [expr {$cell_area + $a}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { incr n($vt) } else { incr n(other) }
}
if {$n(all) == 0} { chk_fail "no standard cells in the database" }
if {$n(other)} { chk_fail "$n(other) cells of no known Vt flavour" }
set core [$db_block getCoreArea]
set die [$db_block getDieArea]
set core_area [expr {[chk_um [$core dx]] * [chk_um [$core dy]]}]
set dw [chk_um [$die dx]]
set dh [chk_um [$die dy]]
chk_figure $figs cells $n(all)
foreach vt {R L SL} {
  chk_figure $figs cells_$vt $n($vt)
  chk_figure $figs share_${vt}_pct [format %.2f [expr {100.0 * $n($vt) / $n(all)}]]
}
chk_figure $figs taps $n(taps)
chk_figure $figs macros $n(macros)
chk_figure $figs die_um [format "%.3f %.3f" $dw $dh]
chk_figure $figs aspect_w_over_h [format %.3f [expr {$dw / $dh}]]
chk_figure $figs core_area_um2 [format %.1f $core_area]
chk_figure $figs cell_area_um2 [format %.1f $cell_area]
chk_figure $figs tap_area_um2 [format %.1f $tap_area]
chk_figure $figs macro_area_um2 [format %.1f $macro_area]
chk_figure $figs utilisation_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Slices at the top: outlines, rows (by y), channels between x-neighbours of a row, the spine.
if {$block eq "ssu_top"} {
  set boxes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "ssu_slice"} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { chk_fail "[$inst getName] is not placed" }
    set b [$inst getBBox]
    lappend boxes [list [$inst getName] [chk_um [$b xMin]] [chk_um [$b yMin]] [chk_um [$b xMax]] [chk_um [$b yMax]] [$inst getOrient]]
  }
  if {[llength $boxes] != 8} { chk_fail "expected 8 slices at the top, found [llength $boxes]" }
  set rows {}
  foreach b $boxes { dict lappend rows [format %.3f [lindex $b 2]] $b }
  if {[dict size $rows] != 2} { chk_fail "slices stand in [dict size $rows] rows, not 2" }
  set gaps {}
  set r 0
  foreach y [lsort -real [dict keys $rows]] {
    set row [lsort -real -index 1 [dict get $rows $y]]
    set names {}
    foreach b $row { lappend names "[lindex $b 0]([lindex $b 5])" }
    chk_figure $figs row${r}_slices "y=$y: [join $names { }]"
    for {set k 1} {$k < [llength $row]} {incr k} {
      set a [lindex $row [expr {$k - 1}]]
      set b [lindex $row $k]
      set g [expr {[lindex $b 1] - [lindex $a 3]}]
      lappend gaps $g
      chk_figure $figs channel_[lindex $a 0]_[lindex $b 0]_um [format %.3f $g]
    }
    incr r
  }
  chk_figure $figs channel_max_um [format %.3f [tcl::mathfunc::max {*}$gaps]]
  set ys [lsort -real [dict keys $rows]]
  set low [lindex [dict get $rows [lindex $ys 0]] 0]
  set high [lindex [dict get $rows [lindex $ys 1]] 0]
  chk_figure $figs spine_um [format %.3f [expr {[lindex $high 2] - [lindex $low 4]}]]
  set b [lindex $boxes 0]
  chk_figure $figs slice_outline_um [format "%.3f %.3f" [expr {[lindex $b 3] - [lindex $b 1]}] [expr {[lindex $b 4] - [lindex $b 2]}]]
}
chk_figure $figs complete 1
puts "chk: figures of $block $stage done"
exit 0
