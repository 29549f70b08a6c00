# ssu_slice: repair settings for placement, clock tree and routing (the routed ECO stage, 7_eco, has its
# own procedure in flow/stages/eco.tcl).

# Global placement density: the slice's cells fill the rows left beside the SRAMs at about 62%
# (54% over the whole core with the SRAMs counted); 0.70 leaves the placer room to spread.
set ::ssu_place_density 0.70

# Setup margin for repair (ps): sign-off times the flat layout with extracted parasitics; the
# placement estimate is optimistic on long nets.
set ::ssu_setup_margin 20

# Setup repair may use SLVT: repair_timing only touches failing paths, so SLVT lands only where
# repair needs it (requirements, Exit: at most 32% of cells). The resizer fixes its cell choice at
# its first repair_timing in a session: SLVT must be allowed before that call, not after a first
# RVT/LVT pass (record 001).
proc ssu_block_repair {} {
  ssu_allow_slvt
  ssu_repair_setup $::ssu_setup_margin
  ssu_detail_place
  set pct [ssu_slvt_pct]
  if {$pct > 32.0} { error "ssu_block_repair: SLVT at [format %.1f $pct]% of cells, over the 32% allowed (Exit)" }
}
