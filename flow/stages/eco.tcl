# Stage 7_eco: the last setup and hold violations repaired on the routed, filled database
# (6_final), on our own extraction of its wires that stage 6_final wrote (6_final.spef, the
# platform's rules; within 2 ps of sign-off's SPEF on the first routed slice: -19.7 ps against
# -17.9 ps). The SPEF is read, not extracted again here: extract_parasitics drops the router's
# patches from the database in memory (signoff help layout), which is written after the ECO.
# Only new and resized cells move; nets whose pins changed lose their wires and are routed again;
# fill again. Writes 7_eco (database, SDC, DEF, netlist, SPEF). With nothing to repair it passes
# 6_final through. Open: on the routed slice the resizer stops with signal 11, first in
# rebuffering (grt::GlobalRouter::getPinGridPositions), and with buffering off in a Vt swap
# (grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster; logs/7_eco.log): the global
# router's database callbacks are live on a database read with its routes but no global route.
source flow/lib/common.tcl
# Fillers of every Vt flavour: a filler must match its neighbours' implant (DPL-0050, "no fillers
# found for LVTN", with the RVT fillers alone; first slice 6_final).
set ::ssu_fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Setup margin of the ECO (ps): the parasitics are extracted, not estimated, so the placement
# margin (the block's eco.tcl, 20 ps) is not needed; 5 ps covers our extraction against sign-off's.
set ::ssu_eco_setup_margin 5

# Setup by sizing, Vt and pin swaps only: rebuffering on the routed database asks the global
# router for a net's pin grid and crashed there (signal 11 in grt::GlobalRouter::getPinGridPositions
# from rsz::Resizer::makeBufferedNetGroute; first slice ECO, logs/eco.log). Hold by buffers, with
# the block's hold margin (clock.tcl). SLVT only where repair needs it (Exit: at most 32%).
proc ssu_eco_repair {} {
  ssu_allow_slvt
  repair_timing -setup -setup_margin $::ssu_eco_setup_margin -skip_last_gasp -skip_buffering \
    -skip_gate_cloning
  repair_timing -hold -hold_margin $::ssu_hold_margin -setup_margin 0
  set pct [ssu_slvt_pct]
  if {$pct > 32.0} { error "ssu_eco_repair: SLVT at [format %.1f $pct]% of cells, over the 32% allowed (Exit)" }
}

ssu_begin 7_eco
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/clock.tcl
ssu_load_db $::ssu_build/6_final.odb {SS FF}
ssu_resource_sdc
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/6_final.spef }
set ::ssu_parasitics_kind rcx
ssu_figure 7_eco before_setup_wns_ps [format %.1f [ssu_corner_slack SS max]]
ssu_figure 7_eco before_hold_wns_ps [format %.1f [ssu_corner_slack SS min]]
ssu_figure 7_eco before_hold_wns_FF_ps [format %.1f [ssu_corner_slack FF min]]

remove_fillers
set before [ssu_net_signatures]
ssu_eco_repair
ssu_lock_cells 1
detailed_placement
ssu_lock_cells 0
check_placement
set changed [ssu_unroute_changed $before]
ssu_figure 7_eco rerouted_nets $changed
ssu_pdn_nets
if {$changed > 0} {
  # A fresh global route gives every net its guides; the detailed router keeps the wires it finds
  # and routes the nets that lost theirs. global_route -start_incremental on the routed database
  # could not rebuild its routes from the stored guides (GRT-0304, then RSZ-0074 in repair; first
  # slice ECO, logs/eco.log).
  if {[ssu_global_route 7_eco $::ssu_max_layer]} { error "7_eco: global route overflows" }
  ssu_detailed_route 7_eco $::ssu_max_layer
} else {
  ssu_figure 7_eco router_drc_markers 0
}
ssu_report_cells 7_eco
ssu_figure 7_eco slvt_pct [format %.1f [ssu_slvt_pct]]
ssu_fill
ssu_end 7_eco
write_def $::ssu_build/7_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::ssu_build/7_eco.v

ssu_resource_sdc
ssu_scan_en_restore
ssu_report_timing 7_eco rcx
ssu_report_clock 7_eco
ssu_report_clock_sinks 7_eco
ssu_scan_trace $::ssu_scan_chains $::ssu_scan_first $::ssu_build/reports/scan_chains.txt $::ssu_build/7_eco.odb
