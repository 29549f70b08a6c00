# ssu_slice: clock tree settings (stage 4_cts: make slice-cts). The RTL's root ICG sits at the clk
# port and two bank ICGs (index buffer halves) below it (specification 10.3); the few ungated flops
# (reset landing, wake and lane_ready terms) are balanced to the gated tree (design review DR-14).

# Tree buffers: BUFx16f at the root, BUFx8 to BUFx16f below, on M5 estimates (set_wire_rc -clock
# -layer M5 in ssu_set_rc): the lowest mean arrival at the flops of the tree probes (record 023).
set ::ssu_cts_root_buf BUFx16f_ASAP7_75t_R
set ::ssu_cts_bufs {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# Leaf clusters: up to 30 flops within 60 um a leaf buffer: fewer levels below the root gate than
# the builder's defaults, without the skew of larger clusters (record 023).
set ::ssu_cts_cluster_size 30
set ::ssu_cts_cluster_diameter 60
# Clock gates driving more than this many sinks are upsized to ssu_cts_gate_master before the tree:
# the RTL's ICGx1 is too weak to drive a tree's root (record 023).
set ::ssu_cts_gate_fanout 8
set ::ssu_cts_extra {}
set ::ssu_cts_gate_master ICGx4_ASAP7_75t_R
# Hold margin for repair (ps): a block's hold inside is 4-6 ps worse in flat timing than alone
# (closing notes, asap7 at 20,000 cells), plus the estimate's error after routing; 10 ps left the
# first routed slice short of hold at sign-off (record 006).
set ::ssu_hold_margin 18
# The lane inputs are repaired with 30 ps more (flow/lib/place.tcl, ssu_port_hold_margin): flat,
# their hold reads about 31 ps under the slice's own, since the input delay counts from a top
# register's clock pin with no reconvergence credit on the trunk shared with the slice's clock
# (records 036, 037). Only the lane inputs (615 ps inside the slice for setup): the ctl_* ports
# (315 ps inside) have no setup room for the buffers (record 039).
set ::ssu_port_hold_margin 30
set ::ssu_port_hold_ports {lane_valid lane_data[*] lane_tag[*]}
# Macros whose clock pins join the register tree after CTS (closing notes: the tree builder puts
# the staging SRAMs on a macro tree of their own, clocked late; record 006).
set ::ssu_cts_detach {fakeregfile_64x64}
# Their clock buffer: BUFx12, the tree's strongest: a BUFx8 clocks the SRAMs' two 25 fF pins late
# (record 006).
set ::ssu_cts_macro_buf BUFx12_ASAP7_75t_R

proc ssu_block_cts {} {
  ssu_cts_upsize_gates $::ssu_cts_gate_fanout $::ssu_cts_gate_master
  set held [ssu_cts_detach_macro_clocks $::ssu_cts_detach]
  clock_tree_synthesis -root_buf $::ssu_cts_root_buf -buf_list $::ssu_cts_bufs -sink_clustering_enable {*}$::ssu_cts_extra \
    -sink_clustering_size $::ssu_cts_cluster_size -sink_clustering_max_diameter $::ssu_cts_cluster_diameter
  ssu_cts_attach_macro_clocks $held $::ssu_cts_macro_buf
}
