# Stage 6_final: fill, supply connections; the database, its SDC, DEF and netlist written before
# extraction (extract_parasitics drops the router's patches: signoff help layout); then extracted
# parasitics (the platform's rules) and the final reports at SS and FF, with the committed SDC as
# sign-off reads it (func mode, scan_en held), and the chains traced for the flush test.
source flow/lib/common.tcl
# Fillers of every Vt flavour: a filler must match its neighbours' implant (DPL-0050 with the RVT
# fillers alone; record 006).
set ::ssu_fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
ssu_begin 6_final
source flow/$::ssu_block/clock.tcl
ssu_load_db $::ssu_build/5_route.odb {SS FF}
ssu_resource_sdc

# Cell counts, Vt mix and utilisation before the fill (filler cells are no cells of the design).
ssu_report_cells 6_final
ssu_figure 6_final slvt_pct [format %.1f [ssu_slvt_pct]]
ssu_fill
ssu_end 6_final
write_def $::ssu_build/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::ssu_build/6_final.v

catch {ssu_report_wires 6_final}
ssu_figure 6_final router_drc_markers [ssu_drc_count [ssu_rpt 5_route drc]]
ssu_report_timing_extracted 6_final
ssu_report_clock 6_final
ssu_report_clock_sinks 6_final
ssu_scan_trace $::ssu_scan_chains $::ssu_scan_first $::ssu_build/reports/scan_chains.txt $::ssu_build/6_final.odb
