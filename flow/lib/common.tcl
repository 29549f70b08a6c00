# Stage frame for OpenROAD runs: settings, threads, libraries' sources. Sourced first by every stage script.
# Environment (set by the Makefile): BLOCK, BUILD_DIR, THREADS, SIGNOFF_MODE, KIT_LIB_DIR, SRAM_VIEW, FLOW_HOME.

source flow/lib/kit.tcl
foreach f {libs floorplan pdn scan clock place report route picture abstract} { source flow/lib/$f.tcl }

# Start a stage: block settings, pinned thread count, output folders.
proc ssu_begin {stage} {
  set ::ssu_block $::env(BLOCK)
  set ::ssu_stage $stage
  set ::ssu_build $::env(BUILD_DIR)/$::ssu_block
  source flow/$::ssu_block/setup.tcl
  # Thread count from make's THREADS (default 8): a fixed count makes runs repeat exactly.
  set_thread_count $::env(THREADS)
  file mkdir $::ssu_build/reports $::ssu_build/pictures
  file delete $::ssu_build/reports/$stage.summary.txt
  puts "ssu: $::ssu_block $stage, $::env(THREADS) threads, mode $::env(SIGNOFF_MODE)"
}

# Write the stage's database and the SDC as read, under build/BLOCK/.
proc ssu_end {name} {
  write_db $::ssu_build/$name.odb
  ssu_scan_en_restore
  write_sdc -no_timestamp $::ssu_build/$name.sdc
  puts "ssu: wrote $::ssu_build/$name.odb"
}

# Micrometres to database units and back.
proc ssu_dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc ssu_um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Round x down to a multiple of step (both in um), on the 1 nm manufacturing grid.
proc ssu_snap {x step} { return [expr {floor(round($x * 1000.0) / round($step * 1000.0)) * round($step * 1000.0) / 1000.0}] }
