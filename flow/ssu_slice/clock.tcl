# ssu_slice: clock tree settings (stage 4_cts: make slice-cts). The RTL's root ICG sits at the clk
# port and two bank ICGs (index buffer halves) below it (specification 10.3); the few ungated flops
# (reset landing, wake and lane_ready terms) are balanced to the gated tree (design review DR-14).

# Tree buffers: BUFx16f at the root, BUFx8 to BUFx16f below, on M5 estimates (set_wire_rc -clock
# -layer M5 in ssu_set_rc). With BUFx12 at the root and BUFx4-BUFx12 below, the mean arrival at the
# flops was 461 ps at SS on placement parasitics (ICGx4, clusters of 20); with these, 429 ps
# (scratch 4_cts probes on pass A's 3_place; runs/).
set ::ssu_cts_root_buf BUFx16f_ASAP7_75t_R
set ::ssu_cts_bufs {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# Leaf clusters: up to 30 flops within 60 um a leaf buffer. The builder's defaults gave leaves of
# about 10 flops and five buffer levels below the root gate (pass A routed slice, SS: 415 ps at
# u_pack.fa_q[8]_reg/CLK, 215 ps of it in the levels below the gate; runs/). Larger clusters moved
# the mean by 3 ps, and 40 flops within 80 um tripled the skew (91 ps), in the same probes.
set ::ssu_cts_cluster_size 30
set ::ssu_cts_cluster_diameter 60
# Clock gates driving more than this many sinks are upsized to ssu_cts_gate_master before the tree:
# the RTL's ICGx1 drove the root buffer at 86 ps of slew and 49 ps of delay, and its load buffer
# took 51 ps more (same path); ICGx4 took the mean arrival from 515 to 461 ps in the probes.
set ::ssu_cts_gate_fanout 8
set ::ssu_cts_extra {}
set ::ssu_cts_gate_master ICGx4_ASAP7_75t_R
# Hold margin for repair (ps): a block's hold inside is 4-6 ps worse in flat timing than alone
# (closing notes, asap7 at 20,000 cells), plus the estimate's error after routing: repaired to
# 10 ps, the first routed slice read +6.1 ps at FF on global-route parasitics, -1.4 ps extracted
# and -0.12 ps at sign-off (scan_in[3] to u_ctl.lv_q_reg/SI; runs/).
set ::ssu_hold_margin 18
# The lane inputs are repaired with 30 ps more (flow/lib/place.tcl, ssu_port_hold_margin): the
# own checks' flat reading of the top put lane_data[262] to u_slice_4/stg_wdata[6]_reg at -13.2 ps
# of hold in shift mode at FF, 31 ps under the slice's own 18 ps (record 037, hold_shift_FF): flat,
# the input delay counts from a top register's clock pin with no reconvergence credit on the 200 ps
# of trunk that it shares with the slice's clock, and the slice's own clock path carries the late
# derate. Sign-off at the top read the same path at +39.7 ps (record 036). Only the lane inputs:
# they have 615 ps inside the slice for setup; on every input the ctl_* ports (315 ps inside) fell
# to -27.6 ps of setup at global route (scratch run on this commit's parent).
set ::ssu_port_hold_margin 30
set ::ssu_port_hold_ports {lane_valid lane_data[*] lane_tag[*]}
# Macros whose clock pins join the register tree after CTS (closing notes: the tree builder put
# the staging SRAMs on a macro tree of their own; first slice run, 4_cts: SRAM rclk at 625 ps
# against 437-583 ps at the flops; runs/).
set ::ssu_cts_detach {fakeregfile_64x64}
# Their clock buffer: BUFx12, the tree's strongest. With the leaves' BUFx8 the SRAMs' two 25 fF
# pins were clocked 30 ps after the flops, the tail of the slice's 81 ps of skew (runs/).
set ::ssu_cts_macro_buf BUFx12_ASAP7_75t_R

proc ssu_block_cts {} {
  ssu_cts_upsize_gates $::ssu_cts_gate_fanout $::ssu_cts_gate_master
  set held [ssu_cts_detach_macro_clocks $::ssu_cts_detach]
  clock_tree_synthesis -root_buf $::ssu_cts_root_buf -buf_list $::ssu_cts_bufs -sink_clustering_enable {*}$::ssu_cts_extra \
    -sink_clustering_size $::ssu_cts_cluster_size -sink_clustering_max_diameter $::ssu_cts_cluster_diameter
  ssu_cts_attach_macro_clocks $held $::ssu_cts_macro_buf
}
