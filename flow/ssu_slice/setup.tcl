# ssu_slice: block settings, plain variables read by Yosys (flow/lib/synth.tcl) and OpenROAD.

set ::ssu_design ssu_slice
set ::ssu_sdc constraints/ssu_slice.sdc
# Core clock period (requirements 5).
set ::ssu_clock_period_ps 1250
# ABC's delay target for buffering and sizing: 70% of the period, since ABC sees neither
# clock-to-output, setup, uncertainty, derates nor wires.
set ::ssu_abc_delay_ps 875
# Synthesis maps to RVT and LVT (requirements, Exit: SLVT only where repair needs it); the first
# flavour gives the flops.
set ::ssu_synth_vts {RVT LVT}
set ::ssu_synth_blackboxes {}
# The staging SRAM: kit LEF, and the project's power view (design review DR-13) at TT with its
# slow and fast views scaled by the kit's ratios (specification 5.7), since the kit ships TT only.
set ::ssu_macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef]
set ::ssu_macro_libs [dict create SS [list [ssu_sram_view SS]] TT [list [ssu_sram_view TT]] FF [list [ssu_sram_view FF]]]
# Ports held by case analysis in the functional mode (buffered by insert_buffer).
set ::ssu_case_inputs {scan_en}
# Highest signal layer (requirements 7).
set ::ssu_max_layer M6
# Scan chains (specification 12.1): four chains on scan_in[3:0]/scan_out[3:0], at most about
# 1,000 flops each; no chain ends on the slice's reset landing flop (closing notes, Scan: the
# crossings check).
set ::ssu_scan_chains 4
set ::ssu_scan_first 0
set ::ssu_scan_max_len 1000
set ::ssu_scan_no_last {*rst_n_q_reg}
# The top's clock slew at the slice's clock pin, for the hold constraints of the slice's timing
# views (flow/lib/abstract.tcl): sign-off's worst clock slew at the top was 36.8 ps (record 048 f).
set ::ssu_view_clock_slew_ps 40
