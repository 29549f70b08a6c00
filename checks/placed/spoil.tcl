# Astilbe-SSU: a spoiled copy of a slice database for checks/placed/selftest.sh (OpenROAD).
#   IN (database read), OUT (database written), CASE:
#   die      the die 10 um wider (floorplan): the die area leaves its goal
#   util     the top 30 rows removed and the core cut to the rows left (floorplan): utilisation
#            leaves its band
#   orient   the west SRAM nearest the edge turned R0: orientation and pin side
#   overlap  the second SRAM from the west moved onto the first: an illegal macro
#   pin      one lane pin moved to the spine-facing edge
#   chain    one flop taken off its chain: its SI on its own QN, the next flop's SI on the flop
#            before it (a flop on no chain)
#   supply   the first SRAM's VDD pin left unconnected
proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
read_db $::env(IN)
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend rams [list $inst [[$inst getBBox] xMin]] } }
set rams [lsort -integer -index 1 $rams]
switch $::env(CASE) {
  die {
    set d [$block getDieArea]
    $block setDieArea [odb::new_Rect [$d xMin] [$d yMin] [expr {[$d xMax] + 10 * [$block getDbUnitsPerMicron]}] [$d yMax]]
  }
  util {
    set rows [lsort -integer -decreasing -index 1 [lmap r [$block getRows] {list $r [[$r getBBox] yMin]}]]
    set ys [lsort -unique -integer -decreasing [lmap r $rows {lindex $r 1}]]
    set cut [lindex $ys 29]
    foreach r $rows { if {[lindex $r 1] >= $cut} { odb::dbRow_destroy [lindex $r 0] } }
    set c [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$c xMin] [$c yMin] [$c xMax] $cut]
  }
  orient {
    set i [lindex $rams 0 0]
    $i setPlacementStatus PLACED
    $i setOrient R0
    $i setPlacementStatus FIRM
  }
  overlap {
    set a [lindex $rams 0 0]
    set b [lindex $rams 1 0]
    $b setPlacementStatus PLACED
    set l [$a getLocation]
    $b setLocation [expr {[lindex $l 0] + 4 * [$block getDbUnitsPerMicron]}] [lindex $l 1]
    $b setPlacementStatus FIRM
  }
  pin {
    set bt [$block findBTerm "lane_data\[5\]"]
    set bp [lindex [$bt getBPins] 0]
    set bx [lindex [$bp getBoxes] 0]
    set layer [$bx getTechLayer]
    set x0 [$bx xMin]; set x1 [$bx xMax]; set h [expr {[$bx yMax] - [$bx yMin]}]
    set st [$bp getPlacementStatus]
    odb::dbBPin_destroy $bp
    set top [[$block getDieArea] yMax]
    set nbp [odb::dbBPin_create $bt]
    odb::dbBox_create $nbp $layer $x0 [expr {$top - $h}] $x1 $top
    $nbp setPlacementStatus $st
  }
  chain {
    # a flop (by name, the 300th) whose SI comes straight from a flop's QN and whose QN goes
    # straight to the next flop's SI
    set picked {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set si_net [[$inst findITerm SI] getNet]
      set qn_net [[$inst findITerm QN] getNet]
      if {$si_net eq "NULL" || $qn_net eq "NULL"} continue
      set from 0
      foreach it [$si_net getITerms] {
        if {[$it isOutputSignal] && [[$it getMTerm] getName] eq "QN"} { set from 1 }
      }
      set to {}
      foreach it [$qn_net getITerms] {
        if {[[$it getMTerm] getName] eq "SI" && [string match SDFH* [[[$it getInst] getMaster] getName]]} { lappend to $it }
      }
      if {$from && [llength $to] == 1} { lappend picked [list $inst $si_net [lindex $to 0]] }
      if {[llength $picked] == 300} break
    }
    if {[llength $picked] < 300} { error "spoil chain: [llength $picked] flops between flops, 300 wanted" }
    lassign [lindex $picked end] cur si_net next_si
    $next_si disconnect
    $next_si connect $si_net
    [$cur findITerm SI] disconnect
    [$cur findITerm SI] connect [[$cur findITerm QN] getNet]
    puts "spoil: [$cur getName] off its chain"
  }
  supply {
    set i [lindex $rams 0 0]
    foreach it [$i getITerms] { if {[[$it getMTerm] getName] eq "VDD"} { $it disconnect } }
  }
  default { error "unknown CASE $::env(CASE)" }
}
write_db $::env(OUT)
puts "spoil: $::env(CASE) written to $::env(OUT)"
