# Stage 7_eco, the steps that run in an OpenROAD process of their own (flow/stages/eco.tcl starts
# them; SSU_ECO_STEP names the step, SSU_ECO_IN the database it reads):
#   route: one detailed route of the database as the stage left it (the changed nets without
#          wires, every other net with its wires and guides), written to SSU_ECO_OUT. A new
#          process gives each run a new router state (ssu_eco_route gives the reason).
#   finish: the stage's closing steps (ssu_eco_finish) on the routed database.
source flow/lib/common.tcl
source flow/stages/eco_lib.tcl

# The stage's frame without ssu_begin, which would clear the first step's summary.
set ::ssu_block $::env(BLOCK)
set ::ssu_stage 7_eco
set ::ssu_build $::env(BUILD_DIR)/$::ssu_block
source flow/$::ssu_block/setup.tcl
set_thread_count $::env(THREADS)
puts "ssu: $::ssu_block 7_eco $::env(SSU_ECO_STEP), $::env(THREADS) threads, mode $::env(SIGNOFF_MODE)"

# The router's DRC report after each pass (-drc_report_iter_step 1, files 7_eco.drc.rpt-N.rpt):
# where the markers of a stopped run lay was not known (record 048 a: its reports were replaced
# by the next run's).
proc ssu_eco_route_step {} {
  read_db $::env(SSU_ECO_IN)
  ssu_global_route_setup $::ssu_max_layer
  set drc [ssu_rpt 7_eco drc]
  file delete $drc {*}[glob -nocomplain $drc-*.rpt]
  detailed_route -output_drc $drc -drc_report_iter_step 1 -verbose 1
  if {![file exists $drc]} { error "7_eco: the router wrote no DRC report ($drc)" }
  write_db $::env(SSU_ECO_OUT)
}

proc ssu_eco_finish_step {} {
  source flow/$::ssu_block/eco.tcl
  source flow/$::ssu_block/clock.tcl
  ssu_load_db $::env(SSU_ECO_IN) {SS FF}
  ssu_resource_sdc
  ssu_eco_finish
}

switch $::env(SSU_ECO_STEP) {
  route { ssu_eco_route_step }
  finish { ssu_eco_finish_step }
  default { error "7_eco: unknown step $::env(SSU_ECO_STEP)" }
}
