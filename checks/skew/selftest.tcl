# Astilbe-SSU checks: checks/lib/skew.tcl alone, on the small netlist checks/skew/tiny.v, in OpenSTA.
#   CASE    good       skew_tiny: every sink counted; the spread over all sinks exceeds 60 ps
#                      while the spread over flip-flops alone (and over what all_registers gives:
#                      flops, latch, rclk) stays under it; the procedures must give the larger one
#           unclocked  skew_tiny_unclocked: the SRAM's wclk on a data net, returned as unclocked
#           unknown    skew_tiny_unknown: an SRAM of another kind; chk_clock_sinks must stop the run
#                      with status 2 (judged by checks/skew/selftest.sh)
#   CORNER  SS or FF   KIT_LIB_DIR  the decompressed kit Liberty   OUT  folder for the arrivals
# Prints one line a check and SKEW CASE PASS or SKEW CASE FAIL; exit 0 on pass, 1 on fail.
source checks/lib/common.tcl
source checks/lib/skew.tcl

set case [chk_env CASE]
set corner [chk_env CORNER]
set out [chk_env OUT]
file mkdir $out
set tops {good skew_tiny unclocked skew_tiny_unclocked unknown skew_tiny_unknown}
if {![dict exists $tops $case]} { chk_fail "CASE must be good, unclocked or unknown, not $case" }
# Limit of the good case, between the flops' spread and the all-sinks spread at both corners
# (SS: flops 7.5 ps, with the latch and rclk 41.2 ps, all sinks 219.7 ps; FF: 4.1, 20.1, 107.4 ps).
set limit_ps 60.0

chk_quiet_liberty
foreach lib [ssu_kit_libs [chk_env KIT_LIB_DIR] $corner RVT] {
  if {[string match *INVBUF* $lib] || [string match *SEQ* $lib]} { read_liberty [chk_need $lib "kit Liberty"] }
}
# The kit's SRAM views, read where they lie (the SRAM view of make views keeps their timing arcs).
foreach m {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty [chk_need $::ssu_platform/lib/NLDM/$m.lib "kit SRAM Liberty"]
}
read_verilog [chk_need checks/skew/tiny.v "netlist"]
if {![link_design [dict get $tops $case]]} { chk_fail "link_design [dict get $tops $case] failed" }
create_clock -name clk -period 1250 [get_ports clk]  ;# the core clock, 800 MHz
# Early and late apart, as the flat check's 5% OCV, so that the midpoint is exercised.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]

set bad 0
proc expect {what ok} {
  puts "skew_selftest: $::case $::corner: $what: [expr {$ok ? "ok" : "WRONG"}]"
  if {!$ok} { incr ::bad }
}

set found [chk_clock_sinks]
# Reached only when every clock pin was of a known kind.
if {$case eq "unknown"} {
  puts "skew_selftest: unknown $corner: chk_clock_sinks accepted an SRAM of a kind it does not know: WRONG"
  puts "SKEW CASE FAIL"
  exit 1
}
set got [chk_sink_arrivals [dict get $found sinks] {u_part_0} $out/arrivals_${case}_$corner.tsv]
set arr [dict get $got arrivals]
set counts [dict get $got counts]
set unclocked [dict get $got unclocked]
puts "skew_selftest: $case $corner: sinks $counts, unclocked {$unclocked}, clock-gate pins left out [dict get $found gates]"
foreach a [lsort -real -index 0 $arr] { puts [format "skew_selftest:   %7.1f ps  %-6s %-9s %s" {*}$a] }

if {$case eq "unclocked"} {
  expect "sinks: 2 flops, 0 latches, 2 SRAM pins (wclk counted though unclocked)" \
    [expr {$counts eq {flop 2 latch 0 sram 2}}]
  expect "unclocked: m1/wclk alone" [expr {$unclocked eq {m1/wclk}}]
  expect "arrivals: the three clocked pins" [expr {[llength $arr] == 3}]
} else {
  expect "sinks: 5 flops, 1 latch, 2 SRAM pins (rclk and wclk)" [expr {$counts eq {flop 5 latch 1 sram 2}}]
  expect "clock-gate pins left out: 1 (g1/CLK)" [expr {[dict get $found gates] == 1}]
  expect "unclocked: none" [expr {![llength $unclocked]}]
  set names [lsort [lmap a $arr {lindex $a 1}]]
  expect "sinks listed: [join $names { }]" [expr {$names eq [lsort {f1/CLK f2/CLK f3/CLK u_part_0/fa/CLK
    u_part_0/fb/CLK scan_lockup_0/CLK m1/rclk m1/wclk}]}]
  expect "levels: u_part_0's flops apart from the top's" \
    [expr {[llength [chk_select $arr flop u_part_0]] == 2 && [llength [chk_select $arr flop top]] == 3}]
  set figs $out/figures_${case}_$corner.txt
  file delete $figs
  set all [chk_skew_figure $figs hier_sinks $arr]
  set flops [chk_skew_figure $figs hier_flops [chk_select $arr flop *]]
  # What all_registers -clock_pins alone gives: the flops, the latch and the SRAM's rclk.
  set regs [lindex [chk_spread [lsearch -all -inline -not -index 1 $arr m1/wclk] "all_registers"] 0]
  lassign [chk_spread $arr "all sinks"] skew_all lo hi
  puts [format "skew_selftest: %s %s: spread over flops %.1f ps, over all_registers' pins %.1f ps, over all sinks %.1f ps; limit %.1f ps" \
    $case $corner $flops $regs $all $limit_ps]
  expect "flops alone under the limit" [expr {$flops < $limit_ps}]
  expect "all_registers' pins (no wclk) under the limit" [expr {$regs < $limit_ps}]
  expect "all sinks over the limit: the procedure gives the larger figure" [expr {$all > $limit_ps}]
  expect "earliest sink: the lockup latch" [expr {[lindex $lo 1] eq "scan_lockup_0/CLK" && [lindex $lo 2] eq "latch"}]
  expect "latest sink: the SRAM's wclk" [expr {[lindex $hi 1] eq "m1/wclk" && [lindex $hi 2] eq "sram"}]
  # The earliest arrival read against OpenSTA's own latency report (which looks at all_registers'
  # pins only, so it is the latch there too): its minimum network latency, rise to rise.
  report_clock_latency -digits 1 > $out/clock_latency_${case}_$corner.rpt
  set fh [open $out/clock_latency_${case}_$corner.rpt]
  set rpt [read $fh]
  close $fh
  set tsv {}
  set fh [open $out/arrivals_${case}_$corner.tsv]
  foreach line [lrange [split [string trim [read $fh]] \n] 1 end] { dict set tsv [lindex $line 0] [lindex $line 3] }
  close $fh
  set own [expr {[regexp {rise -> rise\s+min\s+max\s+\S+\s+\S+ source latency\s+(-?[\d.]+)\s+network latency (\S+)} \
    $rpt -> lat pin] ? "$lat $pin" : "not understood"}]
  expect "earliest early arrival [dict get $tsv scan_lockup_0/CLK] ps as report_clock_latency's minimum ($own)" \
    [expr {$own eq "[dict get $tsv scan_lockup_0/CLK] scan_lockup_0/CLK"}]
}
puts [expr {$bad ? "SKEW CASE FAIL" : "SKEW CASE PASS"}]
exit [expr {$bad ? 1 : 0}]
