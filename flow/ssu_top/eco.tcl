# ssu_top: repair settings for placement, clock tree and routing (the routed ECO stage, 7_eco, has its
# own procedure in flow/stages/eco.tcl).

# Global placement density: the top's cells fill the spine and the east end
# with the slices as fixed macros; 0.70 leaves the placer room to spread.
set ::ssu_place_density 0.70

# Setup margin for repair (ps): sign-off times the flat layout with extracted parasitics; the
# placement estimate is optimistic on long nets.
set ::ssu_setup_margin 20

# Setup repair may use SLVT: repair_timing only touches failing paths, so SLVT lands only where
# repair needs it (requirements, Exit: at most 32% of cells). The resizer fixes its cell choice at
# its first repair_timing in a session: SLVT must be allowed before that call, not after a first
# RVT/LVT pass (record 001).
# Longest wire without a buffer (um). The slices' timing views give their input pins no slew limit,
# so repair_design left the scan_in ports' wires to the far slices unbuffered (record 013).
set ::ssu_max_wire_um 150

proc ssu_block_repair {} {
  estimate_parasitics -placement
  ssu_repair_electrical
  ssu_detail_place
  ssu_allow_slvt
  ssu_repair_setup $::ssu_setup_margin
  ssu_detail_place
  set pct [ssu_slvt_pct]
  if {$pct > 32.0} { error "ssu_block_repair: SLVT at [format %.1f $pct]% of cells, over the 32% allowed (Exit)" }
}

# Setup margin of the routed ECO (7_eco; the stage's default is 5 ps). The own checks time the
# hierarchy flat, where a path through a slice can read worse than sign-off reads it on the
# slice's views (record 037); 20 ps at the top keeps the top's share of such paths away from 0.
set ::ssu_eco_setup_margin 20

# Input-port hold as shift mode times it (ssu_eco_port_hold): at FF, port paths into the slices
# read 24 to 29 ps worse in shift mode than in func mode on the same wires (scan_in[2] into slice 0:
# +30.8 and +2.7 ps on the top's 6_final; lane_data[37] into slice 4 after the port pass: +1.2 ps
# in shift; record 049 e, g). 35 ps covers that, and the repaired endpoints stand 8 ps over it.
set ::ssu_eco_port_hold_margin 35
set ::ssu_eco_port_hold_target 8
set ::ssu_eco_port_hold_ports {lane_valid[*] lane_data[*] lane_tag[*] uop_valid uop_data[*] lw_credit rst_n scan_mode scan_in[*]}
