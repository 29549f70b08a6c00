# Stage 7_eco, second pass: setup and slew again on the database that the first pass
# (flow/stages/eco.tcl) routed and extracted, by Vt swaps only (no new wire). The first pass swaps
# before its hold buffers and the new wires; nothing else re-times the result, which signed off
# with setup and slew misses (record 042). This pass reads the first pass's database and its SPEF (7_eco.spef;
# extraction is not run before the database is written, as it drops the router's patches), the SDC
# after the SPEF as sign-off reads it, and swaps with a hold floor, since it can add no hold buffer.
# Where the first pass routed no net again, or nothing misses, the database stands as written.
source flow/lib/common.tcl
source flow/stages/eco_lib.tcl

# The stage's frame without ssu_begin, which would clear the first pass's summary.
set ::ssu_block $::env(BLOCK)
set ::ssu_stage 7_eco
set ::ssu_build $::env(BUILD_DIR)/$::ssu_block
source flow/$::ssu_block/setup.tcl
set_thread_count $::env(THREADS)
puts "ssu: $::ssu_block 7_eco retime, $::env(THREADS) threads, mode $::env(SIGNOFF_MODE)"
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/clock.tcl

# Hold floor of the retime's swaps (ps): a swap may not take hold at SS or FF below this (nor below
# where it stood). At FF the stage's reading equals sign-off's on the slice and lies below it at the
# top (record 042), so 5 ps keeps sign-off's reading above 0.
set ::ssu_eco_hold_floor 5.0

# The first pass's figures, read from its summary; a figure that is missing stops the pass.
proc ssu_retime_figure {name} {
  set f $::ssu_build/reports/7_eco.summary.txt
  if {![file exists $f]} { error "7_eco retime: no summary of the first pass ($f)" }
  set h [open $f]
  set lines [split [read $h] \n]
  close $h
  foreach l $lines { if {[lindex $l 0] eq $name} { return [lindex $l 1] } }
  error "7_eco retime: figure $name not in $f"
}

set rerouted [ssu_retime_figure rerouted_nets]
if {$rerouted == 0} {
  puts "ssu: 7_eco retime: the first pass routed no net again; its database stands"
  ssu_figure 7_eco retime_swaps 0
  exit 0
}
ssu_load_db $::ssu_build/7_eco.odb {SS FF}
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/7_eco.spef }
ssu_resource_sdc
# The SPEF again after the SDC's loads (as in the first pass, flow/stages/eco.tcl).
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/7_eco.spef }
set ::ssu_parasitics_kind rcx
ssu_allow_slvt
# A filler takes its neighbours' implant (DPL-0050): the fill is redone after the swaps, as in the
# first pass.
remove_fillers
set ws [ssu_corner_slack SS max]
set misses [llength [ssu_eco_slew_violators]]
# The worst capacitance pin on the new extraction (the first pass's buffers read it on stale wires).
lassign [ssu_eco_cap_worst] cap_pin cap_limit cap_load
if {$cap_pin ne ""} {
  puts "ssu: 7_eco retime: worst capacitance $cap_pin $cap_load fF on $cap_limit fF"
  ssu_figure 7_eco retime_cap_slack_ff [format %.2f [expr {$cap_limit - $cap_load}]]
}
ssu_figure 7_eco retime_before_setup_wns_ps [format %.1f $ws]
ssu_figure 7_eco retime_before_slew_misses $misses
if {$ws >= $::ssu_eco_setup_margin && $misses == 0} {
  puts "ssu: 7_eco retime: setup [format %.1f $ws] ps and no slew miss; the database stands"
  ssu_figure 7_eco retime_swaps 0
  exit 0
}
set n [ssu_eco_vt_swap $::ssu_eco_setup_margin 400]
set n [expr {$n + [ssu_eco_slew_swap 3]}]
ssu_figure 7_eco retime_swaps $n
ssu_figure 7_eco retime_undone $::ssu_eco_reverted
ssu_figure 7_eco retime_slew_misses_left [llength [ssu_eco_slew_violators]]
set pct [ssu_slvt_pct]
if {$pct > 32.0} { error "7_eco retime: SLVT at [format %.1f $pct]% of cells, over the 32% allowed (Exit)" }
if {$n == 0} {
  puts "ssu: 7_eco retime: no swap stands; the database stands"
  exit 0
}

# The figures of the first pass's closing reports are replaced: its summary is cut at its cell
# counts, the retime's figures stay, and the reports below follow.
set f $::ssu_build/reports/7_eco.summary.txt
set h [open $f]
set lines [split [string trimright [read $h] \n] \n]
close $h
set keep {}
set chains {}
set cut 0
foreach l $lines {
  if {[lindex $l 0] eq "die_um"} { set cut 1 }
  if {[string match scan_chain_* [lindex $l 0]]} { lappend chains $l; continue }
  if {!$cut || [string match retime_* [lindex $l 0]]} { lappend keep $l }
}
set h [open $f w]
puts $h [join $keep \n]
close $h

ssu_fill
ssu_end 7_eco
write_def $::ssu_build/7_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::ssu_build/7_eco.v
ssu_report_cells 7_eco
ssu_figure 7_eco slvt_pct [format %.1f $pct]
# Extraction again (the wires are the first pass's; the SPEF is rewritten), after the database;
# then the SDC and the SPEF again, as sign-off reads them.
ssu_report_timing_extracted 7_eco
ssu_report_clock 7_eco
ssu_report_clock_sinks 7_eco
# The chains are unchanged by a Vt swap: the first pass's traced figures stand.
set h [open $f a]
foreach l $chains { puts $h $l }
close $h
