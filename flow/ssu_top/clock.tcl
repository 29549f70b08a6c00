# ssu_top: clock tree settings (stage 4_cts: make top-cts). The top's root mux and root gate
# (specification 8.6, 10.3); the slices are hardened and the tree builder balances the top's
# flops to the slices' clock pins with their insertion delay from the slice's Liberty view (the
# clock tree path of write_timing_model: root ICG plus slice tree; architecture plan 8, DR-14).

set ::ssu_cts_root_buf BUFx12_ASAP7_75t_R
set ::ssu_cts_bufs {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Hold margin (ps): the top's paths into the slices are timed on the slices' views.
set ::ssu_hold_margin 5
set ::ssu_cts_detach {}
# The datapath's root gate (5,651 of the top's 6,142 flops behind it).
set ::top_dp_gate u_clk_rst.u_dp_icg.u_icg

proc ssu_block_cts {} {
  ssu_top_centre_gate $::top_dp_gate
  clock_tree_synthesis -root_buf $::ssu_cts_root_buf -buf_list $::ssu_cts_bufs -sink_clustering_enable
}

# The gate at the centre of its sinks' box, where the tree builder roots its tree. Placed where its
# enable logic lies (the east end), the ICGx1 drove 165 um back to the tree's root: 219 ps and
# 467 ps of slew at its output, 166 ps more to the root buffer, and the tree then had the slices'
# branches delayed by twelve buffers (370 ps) to match (first top 4_cts, g_addr_q[1] land_q[12]
# at 1,533 ps; reports/4_cts.clock_latency.rpt). Legalised with the tree's buffers.
proc ssu_top_centre_gate {name} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "ssu_top_centre_gate: no instance $name" }
  set net [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    if {[$it getInst] eq $gate} continue
    lassign [ssu_inst_xy [$it getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { error "ssu_top_centre_gate: $name drives [llength $xs] sinks" }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  lassign [ssu_inst_xy $gate] ox oy
  $gate setLocation [ssu_dbu $cx] [ssu_dbu $cy]
  $gate setPlacementStatus PLACED
  puts "ssu: cts: $name from ([format %.1f $ox], [format %.1f $oy]) to the centre of its [llength $xs] sinks ([format %.1f $cx], [format %.1f $cy]) um"
}
