# ssu_top: timing constraints, both modes. The eight slices are hardened: the top reads their Liberty views.
# Units are the ASAP7 libraries': ps and fF.
# Mode: Tcl or environment variable SIGNOFF_MODE, func (default) or shift.
# Budgets: the top's locked limits (requirements 6; constraints/README.md, section 2).

if {[info exists ::SIGNOFF_MODE]} {
  set ssu_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ssu_mode $::env(SIGNOFF_MODE)
} else {
  set ssu_mode func
}
if {$ssu_mode ni {func shift}} { error "ssu_top.sdc: SIGNOFF_MODE must be func or shift, not $ssu_mode" }

# ---- Clocks (requirements 5; specification 2, 10.1) ----
if {$ssu_mode eq "func"} {
  # Core clock, 800 MHz, on port clk.
  create_clock -name clk -period 1250 [get_ports clk]
  set ssu_clk clk
  set ssu_period 1250
} else {
  # Scan shift clock, 100 MHz, on port scan_clk; defined only in shift mode.
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set ssu_clk scan_clk
  set ssu_period 10000
}
# Exit criteria: 35 ps setup, 8 ps hold uncertainty.
set_clock_uncertainty -setup 35 [get_clocks $ssu_clk]
set_clock_uncertainty -hold 8 [get_clocks $ssu_clk]

# ---- Mode (specification 10.1, 10.5) ----
if {$ssu_mode eq "func"} {
  # Functional mode: the root clock mux selects clk.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: scan shift off; every clock gate follows its functional enable.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: the root clock mux selects scan_clk.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode: scan_en high, every clock gate open and every scan flop on its SI input.
  set_case_analysis 1 [get_ports scan_en]
}

# ---- Drivers and loads, every port (limits: BUFx2_ASAP7_75t_R, 10 fF) ----
set ssu_inputs [all_inputs]
set ssu_data_inputs [all_inputs -no_clocks]
if {!([info exists ::SDC_NO_DRIVER] && $::SDC_NO_DRIVER) && !([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ssu_inputs
}
set_load 10 [all_outputs]
set_load 10 $ssu_inputs

# ---- Derates: 5% OCV on cells and nets (Exit) ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Port budgets, from the mean clock arrival (requirements 6; specification 2.3) ----
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $ssu_clk]
if {$ssu_mode eq "func"} {
  # Lane streams: 500 ps each way (the register file is adjacent).
  set ssu_lane_in [get_ports {lane_valid[*] lane_data[*] lane_tag[*]}]
  set_input_delay  {*}$outside -max 500 $ssu_lane_in
  set_input_delay  {*}$outside -min 0   $ssu_lane_in
  set_output_delay {*}$outside -max 500 [get_ports {lane_ready[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {lane_ready[*]}]
  # Micro-op stream: 680 ps each way (issue logic is farther away).
  set ssu_uop_in [get_ports {uop_valid uop_data[*]}]
  set_input_delay  {*}$outside -max 680 $ssu_uop_in
  set_input_delay  {*}$outside -min 0   $ssu_uop_in
  set_output_delay {*}$outside -max 680 [get_ports uop_ready]
  set_output_delay {*}$outside -min 0   [get_ports uop_ready]
  # Line writes, credit input and status: 560 ps.
  set_input_delay  {*}$outside -max 560 [get_ports lw_credit]
  set_input_delay  {*}$outside -min 0   [get_ports lw_credit]
  set ssu_lw_out [get_ports {lw_valid lw_data[*] lw_mask[*] lw_addr[*] st_valid st_data[*]}]
  set_output_delay {*}$outside -max 560 $ssu_lw_out
  set_output_delay {*}$outside -min 0   $ssu_lw_out
  # Reset and test ports in functional mode: the longest functional budget, 680 ps.
  set ssu_misc_in [get_ports {rst_n scan_mode scan_en scan_in[*]}]
  set_input_delay  {*}$outside -max 680 $ssu_misc_in
  set_input_delay  {*}$outside -min 0   $ssu_misc_in
  set_output_delay {*}$outside -max 680 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
} else {
  # Shift mode: every port 40% of the scan clock's period each way.
  set_input_delay  {*}$outside -max [expr {0.4 * $ssu_period}] $ssu_data_inputs
  set_input_delay  {*}$outside -min 0 $ssu_data_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $ssu_period}] [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# ---- Exceptions, func mode (constraints/README.md, section 4) ----
if {$ssu_mode eq "func"} {
  # The scan_in ports that drive a pin: on the synthesised netlist only scan_in[31:0], to the
  # slices' own scan_in pins (the flow stitches the chains at placement); all 40 once stitched.
  set ssu_scan_in_used {}
  foreach p [get_ports {scan_in[*]}] {
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_name $p]] -filter "direction == input"]]} {
      lappend ssu_scan_in_used $p
    }
  }
  if {[llength $ssu_scan_in_used]} {
    # No setup check from scan_in in func mode: with scan_en = 0 and scan_mode = 0 no register,
    # latch, SRAM input or output of the top and the eight slices depends on any scan_in bit.
    # Proof: checks/scan_func/prove.py on the top's and the slice's netlists, flat (make
    # checks-scanfunc). The hold check stays: a clocked port keeps it.
    set_false_path -setup -from $ssu_scan_in_used \
      -comment "scan_in unused with scan_en = 0, scan_mode = 0: proof checks/scan_func/prove.py, make checks-scanfunc"
  }
}
