# Probe (record 047 e): hold endpoints at FF under 25 ps on a top 6_final, read as stage 7_eco reads it.
# Run from the project root with the stage environment (BLOCK=ssu_top BUILD_DIR=... THREADS=4 ...).
source flow/lib/common.tcl
source flow/stages/eco_lib.tcl
ssu_begin probe_hold
source flow/$::ssu_block/eco.tcl
source flow/$::ssu_block/clock.tcl
ssu_load_db $::ssu_build/6_final.odb {SS FF}
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/6_final.spef }
ssu_resource_sdc
puts "probe: FF hold worst [ssu_corner_slack FF min] SS [ssu_corner_slack SS min] margin $::ssu_hold_margin"
set bins {0 0 0 0 0 0}
set kinds {}
set paths [find_timing_paths -path_delay min -corner FF -group_path_count 5000 -endpoint_path_count 1 -slack_max 25]
puts "probe: [llength $paths] FF endpoints under 25 ps"
set i 0
foreach p $paths {
  set s [expr {[get_property $p slack] * 1e12}]
  set s [get_property $p slack]
  set e [get_property $p endpoint]
  set st [get_property $p startpoint]
  set en [get_full_name $e]
  set sn [get_full_name $st]
  set pin [lindex [split $en /] end]
  set k "$pin [expr {[get_property $st is_port] ? "from_port" : "from_reg"}]"
  dict incr kinds $k
  foreach {lim j} {0 0 5 1 10 2 15 3 20 4 25 5} { if {$s < $lim} { lset bins $j [expr {[lindex $bins $j]+1}]; break } }
  if {$i < 25} { puts "probe: [format %.1f $s] $sn -> $en" }
  incr i
}
puts "probe: bins <0 <5 <10 <15 <20 <25: $bins"
puts "probe: kinds $kinds"
