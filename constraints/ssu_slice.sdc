# ssu_slice: timing constraints, both modes (constraints/README.md gives the budget split).
# Units are the ASAP7 libraries': ps and fF.
# Mode: Tcl or environment variable SIGNOFF_MODE, func (default) or shift.
# SDC_NO_DRIVER = 1 leaves out set_driving_cell, for writing the slice's timing views
# (write_timing_model would count the clock port's driver into every arc).

if {[info exists ::SIGNOFF_MODE]} {
  set ssu_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ssu_mode $::env(SIGNOFF_MODE)
} else {
  set ssu_mode func
}
if {$ssu_mode ni {func shift}} { error "ssu_slice.sdc: SIGNOFF_MODE must be func or shift, not $ssu_mode" }
set ssu_no_driver [expr {([info exists ::SDC_NO_DRIVER] && $::SDC_NO_DRIVER) || ([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))}]

# ---- Clocks (requirements 5; architecture plan 1) ----
if {$ssu_mode eq "func"} {
  # Core clock, 800 MHz.
  create_clock -name clk -period 1250 [get_ports clk]
  set ssu_clk clk
  set ssu_period 1250
} else {
  # Scan shift clock, 100 MHz; at the slice it enters on the clk port (the top's root mux).
  create_clock -name scan_clk -period 10000 [get_ports clk]
  set ssu_clk scan_clk
  set ssu_period 10000
}
# Exit criteria: 35 ps setup, 8 ps hold uncertainty.
set_clock_uncertainty -setup 35 [get_clocks $ssu_clk]
set_clock_uncertainty -hold 8 [get_clocks $ssu_clk]

# ---- Mode (specification 10.1, 10.5) ----
if {$ssu_mode eq "func"} {
  # Functional mode: scan shift off; every clock gate follows its functional enable.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: scan_en high, every clock gate open and every scan flop on its SI input.
  set_case_analysis 1 [get_ports scan_en]
}

# ---- Drivers and loads, every port (top limits: BUFx2_ASAP7_75t_R, 10 fF) ----
set ssu_inputs [all_inputs]
set ssu_data_inputs [all_inputs -no_clocks]
if {!$ssu_no_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ssu_inputs
}
set_load 10 [all_outputs]
set_load 10 $ssu_inputs

# ---- Derates: 5% OCV on cells and nets (Exit). The staging SRAM's corners are in its slow and fast
# views (specification 5.7), so it takes the same 5% as every cell. ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Port budgets, outside the slice, from the mean clock arrival (constraints/README.md, section 3) ----
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $ssu_clk]
if {$ssu_mode eq "func"} {
  # Lane ports: the top's 500 ps lane budget plus 100 ps of the top's edge wiring.
  set_input_delay  {*}$outside -max 600 [get_ports {lane_valid lane_data[*] lane_tag[*]}]
  set_input_delay  {*}$outside -min 0   [get_ports {lane_valid lane_data[*] lane_tag[*]}]
  set_output_delay {*}$outside -max 600 [get_ports lane_ready]
  set_output_delay {*}$outside -min 0   [get_ports lane_ready]
  # Ports to and from the top's spine and east end: the top takes 900 ps of each crossing.
  set ssu_spine_in [get_ports {ctl_* rst_n scan_en scan_in[*]}]
  set_input_delay  {*}$outside -max 900 $ssu_spine_in
  set_input_delay  {*}$outside -min 0   $ssu_spine_in
  set ssu_spine_out [get_ports {sub_* bist_*}]
  set_output_delay {*}$outside -max 900 $ssu_spine_out
  set_output_delay {*}$outside -min 0   $ssu_spine_out
  # scan_out leaves the block at the top's west edge: the top's 680 ps functional budget plus 360 ps
  # across the top from the farthest slice and for the flat reading (constraints/README.md, 3).
  set_output_delay {*}$outside -max 1040 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
} else {
  # Shift mode: every port 40% of the scan clock's period outside, as at the top.
  set_input_delay  {*}$outside -max [expr {0.4 * $ssu_period}] $ssu_data_inputs
  set_input_delay  {*}$outside -min 0 $ssu_data_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $ssu_period}] [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
