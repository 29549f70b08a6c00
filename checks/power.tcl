# Astilbe-SSU checks: standard-cell power of one window of the bench's activity, flat over the
# hierarchy, at TT (requirements 8, 9; Exit: idle standard-cell power at most 15% of peak).
#   TOP, SLICE   export folders (netlist.v, parasitics.spef, export.txt) of the netlists simulated
#   VCD          the window's dump from the gate-level run      SCOPE  the design's scope in it
#   WINDOW       peak or idle     FROM_NS, TO_NS  the window, as the bench printed it
#   OUT          folder for figures.txt, the reports and (peak) the instances' power for the IR maps
# Standard cells: every leaf instance but the staging SRAMs (internal + switching + leakage, from
# Liberty at TT with the window's activity). The SRAMs count 2 mW each (requirements 8; design
# review DR-13), not from their view.
source checks/lib/common.tcl

set top_dir [chk_env TOP]
set slice_dir [chk_env SLICE]
set vcd [chk_env VCD]
set scope [chk_env SCOPE]
set window [chk_env WINDOW]
set from_ns [chk_env FROM_NS]
set to_ns [chk_env TO_NS]
set out [chk_env OUT]
set sram_w 0.002
set corner TT
file mkdir $out
set figs $out/figures.txt
file delete $figs
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
puts "chk: power, window $window ($from_ns to $to_ns ns), corner $corner"
foreach d [list $top_dir $slice_dir] {
  set f [open [chk_need $d/export.txt "export record"]]
  puts "chk: [string map {\n { | }} [string trim [read $f]]]"
  close $f
}

chk_quiet_liberty
foreach lib [chk_corner_libs $corner] { read_liberty $lib }
read_verilog [chk_need $slice_dir/netlist.v "slice netlist"]
read_verilog [chk_need $top_dir/netlist.v "top netlist"]
if {![link_design ssu_top]} { chk_fail "link_design ssu_top failed" }
read_spef [chk_need $top_dir/parasitics.spef "top parasitics"]
foreach s $slices { read_spef -path $s [chk_need $slice_dir/parasitics.spef "slice parasitics"] }
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [chk_need constraints/ssu_top.sdc "SDC"]
set_propagated_clock [all_clocks]

# ---- Activity: the window's dump; every leaf pin's activity from it, or the check stops ----
chk_need $vcd "activity dump"
read_vcd -scope $scope $vcd
report_activity_annotation > $out/activity_annotation.rpt
set fh [open $out/activity_annotation.rpt]
set ann [read $fh]
close $fh
puts $ann
# Pins annotated by the dump against all: the summary's lines "vcd N" and the total.
set from_vcd 0
set unann -1
foreach line [split $ann \n] {
  if {[regexp {^\s*vcd\s+(\d+)} $line -> n]} { set from_vcd $n }
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> n]} { set unann $n }
}
if {$from_vcd == 0} { chk_fail "no pin activity read from $vcd (scope $scope)" }
if {$unann < 0} { chk_fail "activity annotation report not understood" }
set cover [expr {100.0 * $from_vcd / ($from_vcd + $unann)}]
chk_figure $figs activity_pins_from_dump $from_vcd
chk_figure $figs activity_pins_unannotated $unann
chk_figure $figs activity_coverage_pct [format %.2f $cover]
if {$cover < 95.0} { chk_fail "only [format %.1f $cover]% of the pins have activity from the dump (95% needed)" }

# ---- Power by instance ----
report_power -digits 4 > $out/report_power.rpt
set sc [sta::cmd_scene]
foreach k {int sw leak} { set std($k) 0.0 }
array set lvl {}
set n_sram 0
set n_std 0
set rows {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set cell [[$inst cell] name]
  set name [get_full_name $inst]
  set level top
  if {[regexp {^(u_slice_[0-7])/(.*)$} $name -> level rest]} {}
  if {$cell eq "fakeregfile_64x64"} {
    incr n_sram
    lappend rows [list $level $name $sram_w sram]
    continue
  }
  lassign [sta::instance_power $inst $sc] pi ps pl pt
  foreach v [list $pi $ps $pl $pt] { if {![string is double -strict $v]} { chk_fail "power of $name is '$v'" } }
  set std(int) [expr {$std(int) + $pi}]
  set std(sw) [expr {$std(sw) + $ps}]
  set std(leak) [expr {$std(leak) + $pl}]
  if {![info exists lvl($level)]} { set lvl($level) 0.0 }
  set lvl($level) [expr {$lvl($level) + $pt}]
  incr n_std
  lappend rows [list $level $name $pt std]
}
if {$n_std == 0} { chk_fail "no standard cells found" }
if {$n_sram != 32} { chk_fail "expected 32 staging SRAMs, found $n_sram" }
set std_total [expr {$std(int) + $std(sw) + $std(leak)}]
chk_figure $figs std_cells $n_std
chk_figure $figs std_internal_mw [format %.3f [expr {1e3 * $std(int)}]]
chk_figure $figs std_switching_mw [format %.3f [expr {1e3 * $std(sw)}]]
chk_figure $figs std_leakage_mw [format %.4f [expr {1e3 * $std(leak)}]]
chk_figure $figs std_total_mw [format %.3f [expr {1e3 * $std_total}]]
chk_figure $figs sram_count $n_sram
chk_figure $figs sram_mw [format %.3f [expr {1e3 * $n_sram * $sram_w}]]
chk_figure $figs total_with_srams_mw [format %.3f [expr {1e3 * ($std_total + $n_sram * $sram_w)}]]
foreach level [concat top $slices] {
  if {![info exists lvl($level)]} { chk_fail "no standard cells in $level" }
  chk_figure $figs std_${level}_mw [format %.3f [expr {1e3 * $lvl($level)}]]
}

# ---- Instances' power for the IR maps (peak window): each level's own instances ----
# Top: its leaf cells, and each slice as one instance (its standard cells and its four SRAMs).
# Slice: the slice instance that draws the most, its leaf names relative to the slice.
if {$window eq "peak"} {
  set worst [lindex [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap s $slices { list $s $lvl($s) }]]] 0]
  chk_figure $figs ir_slice_instance $worst
  set ft [open $out/instances_ssu_top.tsv w]
  set fs [open $out/instances_ssu_slice.tsv w]
  foreach f [list $ft $fs] { puts $f "# instance\tpower_W\tkind (checks/power.tcl, window $window $from_ns-$to_ns ns, $corner)" }
  foreach s $slices { set sl($s) 0.0 }
  foreach r $rows {
    lassign $r level name p kind
    if {$level eq "top"} { puts $ft "$name\t$p\t$kind"; continue }
    set sl($level) [expr {$sl($level) + $p}]
    if {$level eq $worst} { puts $fs "[string range $name [string length $level/] end]\t$p\t$kind" }
  }
  foreach s $slices { puts $ft "$s\t$sl($s)\tslice" }
  close $ft
  close $fs
}
chk_figure $figs complete 1
puts "chk: power of window $window done"
exit 0
