# Record 050 (h): the top's 7_eco database read as sign-off reads it (SPEF, then the SDC);
# worst setup at SS, hold at SS and FF. Run from the checkout with make's environment.
source flow/lib/common.tcl
set ::ssu_block ssu_top
set ::ssu_stage probe
set ::ssu_build $::env(BUILD_DIR)/ssu_top
source flow/ssu_top/setup.tcl
set_thread_count 8
source flow/ssu_top/eco.tcl
source flow/ssu_top/clock.tcl
ssu_load_db $::ssu_build/7_eco.odb {SS FF}
foreach c [sta::scenes] { read_spef -corner $c $::ssu_build/7_eco.spef }
ssu_resource_sdc
puts "probe: setup SS [format %.1f [ssu_corner_slack SS max]] hold SS [format %.1f [ssu_corner_slack SS min]] hold FF [format %.1f [ssu_corner_slack FF min]]"
ssu_scan_en_restore
puts "probe: (scan_en held) setup SS [format %.1f [ssu_corner_slack SS max]] hold SS [format %.1f [ssu_corner_slack SS min]] hold FF [format %.1f [ssu_corner_slack FF min]]"
report_checks -path_delay min -scenes FF -format end -group_path_count 3
