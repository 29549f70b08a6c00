# Probe (record 047 e): stage 7_eco (flow/stages/eco.tcl, its first 31 lines) to the end of its repair,
# without unrouting or routing; then the slacks. Run with the stage environment on a scratch build folder.
# Stage 7_eco: the last setup and hold violations repaired on the routed, filled database
# (6_final), on our own extraction of its wires that stage 6_final wrote (6_final.spef, the
# platform's rules; within 2 ps of sign-off's SPEF on the first routed slice: -19.7 ps against
# -17.9 ps). The SPEF is read, not extracted again here: extract_parasitics drops the router's
# patches from the database in memory (signoff help layout), which is written after the ECO.
# Setup by Vt swaps of our own (no new wires); hold by the resizer's buffers where hold misses,
# which alone move, their nets and their neighbours' routed again; fill again. Writes 7_eco
# (database, SDC, DEF, netlist, SPEF), the final database. With nothing to repair it passes
# 6_final through.
source flow/lib/common.tcl
source flow/stages/eco_lib.tcl

ssu_begin 7_eco
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/clock.tcl
ssu_load_db $::ssu_build/6_final.odb {SS FF}
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/6_final.spef }
# The SDC with the tree built is read after the parasitics, as sign-off reads it: the port budgets'
# reference register is then the one that sign-off chooses (read before the SPEF, the top's ECO
# timed scan_out[27] against another register, 14 ps apart; records 033 and 035).
ssu_resource_sdc
set ::ssu_parasitics_kind rcx
ssu_figure 7_eco before_setup_wns_ps [format %.1f [ssu_corner_slack SS max]]
ssu_figure 7_eco before_hold_wns_ps [format %.1f [ssu_corner_slack SS min]]
ssu_figure 7_eco before_hold_wns_FF_ps [format %.1f [ssu_corner_slack FF min]]

remove_fillers
set before [ssu_eco_signatures]
set old_insts {}
foreach inst [[ord::get_db_block] getInsts] { dict set old_insts [$inst getName] 1 }
ssu_eco_repair
ssu_figure 7_eco after_setup_wns_ps [format %.1f [ssu_corner_slack SS max]]
ssu_figure 7_eco after_hold_wns_ps [format %.1f [ssu_corner_slack SS min]]
ssu_figure 7_eco after_hold_wns_FF_ps [format %.1f [ssu_corner_slack FF min]]
