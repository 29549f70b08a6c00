# ssu_top: block settings, plain variables read by Yosys (flow/lib/synth.tcl) and OpenROAD.

set ::ssu_design ssu_top
set ::ssu_sdc constraints/ssu_top.sdc
# Core clock period (requirements 5).
set ::ssu_clock_period_ps 1250
# ABC's delay target for buffering and sizing: 70% of the period, since ABC sees neither
# clock-to-output, setup, uncertainty, derates nor wires.
set ::ssu_abc_delay_ps 875
# Synthesis maps to RVT and LVT; the first flavour gives the flops.
set ::ssu_synth_vts {RVT LVT}
# The slices are hardened (architecture plan 8): the top's netlist keeps them as black boxes.
set ::ssu_synth_blackboxes {ssu_slice}
# The slice's abstract and its timing views, one corner a file (make slice-views).
set ::ssu_macro_lefs [list $::env(BUILD_DIR)/ssu_slice/abstract/ssu_slice.lef]
set ::ssu_macro_libs [dict create \
  SS [list $::env(BUILD_DIR)/ssu_slice/abstract/ssu_slice_SS.lib] \
  TT [list $::env(BUILD_DIR)/ssu_slice/abstract/ssu_slice_TT.lib] \
  FF [list $::env(BUILD_DIR)/ssu_slice/abstract/ssu_slice_FF.lib]]
# Ports held by case analysis in the functional mode (buffered by insert_buffer).
set ::ssu_case_inputs {scan_mode scan_en}
# Highest signal layer (requirements 7).
set ::ssu_max_layer M7
# Scan chains (specification 12.1): eight top chains on scan_in[39:32]/scan_out[39:32] (the
# slices' chains reach scan_in[31:0] through the RTL), at most about 1,000 flops each; no chain
# ends on the reset pipeline's first two stages (closing notes, Scan: the crossings check).
set ::ssu_scan_chains 8
set ::ssu_scan_first 32
set ::ssu_scan_max_len 1000
set ::ssu_scan_no_last {*rst_land_q_reg *rst_p1_q_reg}
# A chain whose last flop lies over 200 um from its west-edge scan_out port ends on its domain's
# flop nearest the port (flow/lib/scan.tcl). scan_out is timed in func mode against a 680 ps
# budget, which leaves about 425 ps of wire after clock-to-output: about 450 um of buffered M4-M7
# at SS; tails farther out missed it (record 047).
set ::ssu_scan_tail_um 200
# The clock slew at the top's clock port for the hold constraints of the top's hand-off views
# (flow/lib/abstract.tcl): the slice's budget (flow/ssu_slice/setup.tcl), for the chip's tree.
set ::ssu_view_clock_slew_ps 40
