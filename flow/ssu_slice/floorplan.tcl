# ssu_slice floorplan (architecture plan 5; specification 13.2; requirements 7 and Exit).
# Slice coordinates: the lane edge is south, the spine-facing edge north. The top mirrors the
# north row (MX), so there the lane edge faces north.

# Outline: utilisation 54% at RTL freeze (cells, taps and SRAMs over the core at floorplan; the
# requirements, Exit). slice_growth adds the taps to the synthesised cells' area (the scan flops
# that replace the synthesised ones have the same area). Repair buffers and the tree come on top of
# the 54%, which the requirement counts at RTL freeze (record 015).
set ::slice_util 0.54
set ::slice_growth 1.013
# Width over height: the plan's 96 x 74 um keeps the top near 2:1 around a tall spine (plan 5).
set ::slice_aspect 1.30
# Core inset: 4 rows and 20 sites, room for the pins' access.
set ::slice_margin 1.08
# Width of the cell channel in front of the outer SRAMs' pins (about five hold buffers an input,
# closing notes, asap7).
set ::slice_sram_channel 12.0

proc ssu_block_floorplan {} {
  lassign [ssu_netlist_area] cells macros
  set core [expr {($cells * $::slice_growth + $macros) / $::slice_util}]
  set h [ssu_snap [expr {sqrt($core / $::slice_aspect)}] 0.54]
  set w [ssu_snap [expr {$core / $h}] 0.108]
  set m $::slice_margin
  puts "ssu: slice core $w x $h um for $cells um2 of cells and $macros um2 of SRAMs"
  ssu_outline [expr {$w + 2 * $m}] [expr {$h + 2 * $m}] $m
  ssu_slice_srams $w $m
  ssu_tapcells
  ssu_slice_pins $w $h $m
}

# The four SRAMs along the lane edge, flush with the core's south edge, pins (the macro's west edge)
# facing the slice centre: the west pair mirrored (MY), the east pair as drawn (R0).
proc ssu_slice_srams {w m} {
  set rams [ssu_insts_of fakeregfile_64x64]
  if {[llength $rams] != 4} { error "ssu_slice_srams: expected 4 staging SRAMs, found [llength $rams]: $rams" }
  lassign [ssu_master_size fakeregfile_64x64] rw rh
  set ch $::slice_sram_channel
  set xs [list $m [expr {$m + $rw + $ch}] [expr {$m + $w - 2 * $rw - $ch}] [expr {$m + $w - $rw}]]
  foreach inst $rams x $xs orient {MY MY R0 R0} {
    ssu_place_macro $inst $x $m $orient
  }
  set ::slice_lane_x [list [expr {$m + 2 * $rw + $ch + 2}] [expr {$m + $w - 2 * $rw - $ch - 2}]]
}

# Lane pins on the lane edge between the inner SRAMs; everything else on the spine-facing edge.
proc ssu_slice_pins {w h m} {
  lassign $::slice_lane_x x0 x1
  ssu_pins_on {lane_*} bottom $x0 $x1
  ssu_pins_on {clk rst_n ctl_* sub_* bist_* scan_*} top $m [expr {$w + $m}]
  ssu_place_pins
}

# The slice's part of the one grid (flow/lib/pdn.tcl): rails, the M5/M6 mesh with the M6 straps as
# the slice's supply pins (the top's M7 straps land on them), the SRAMs' M4 bars joined to M5.
proc ssu_block_pdn {} {
  ssu_pdn_nets
  ssu_pdn_rows core M6
  ssu_pdn_sram
  pdngen
}
