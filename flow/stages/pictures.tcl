# Pictures of a stage's database (openroad -gui, headless): placement, and for a placed database
# the global route's congestion map. Environment: PICTURE_STAGE (2_floorplan, 3_place, or a routed
# stage: 6_final, 7_eco).
source flow/lib/common.tcl
if {[catch {
  ssu_begin pictures
  source flow/$::ssu_block/floorplan.tcl
  set stage $::env(PICTURE_STAGE)
  read_db $::ssu_build/$stage.odb
  if {$stage eq "2_floorplan"} {
    ssu_picture_grid $::ssu_build/pictures/2_floorplan_grid.png
  } elseif {$stage in {6_final 7_eco}} {
    file delete $::ssu_build/reports/$stage.congestion.summary.txt
    ssu_picture_routed $::ssu_build/pictures/$stage.png
    ssu_picture_congestion $::ssu_build/pictures/${stage}_congestion.png $stage.congestion $::ssu_max_layer
  } else {
    ssu_picture_placement $::ssu_build/pictures/$stage.png
    file delete $::ssu_build/reports/$stage.congestion.summary.txt
    ssu_picture_congestion $::ssu_build/pictures/${stage}_congestion.png $stage.congestion $::ssu_max_layer
  }
} err]} {
  puts "ssu: pictures failed: $err"
  exit 1
}
exit 0
