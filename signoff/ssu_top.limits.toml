# Astilbe-SSU top level (the block): the specification's limits (locked).
# Source: the requirements, sections 1, 3, 5, 6, 7, 8 and Exit criteria.

kind = "block"
kit = "asap7"
cells = 32000                 # ceiling: twice the top's own 16,000-cell estimate (requirements 3); slices are hardened

[limits]
derate_percent = 5            # 5% OCV, early and late (Exit)
ir_drop_pct = 2.4             # 3% at 1.25 x peak = 2.4% at the peak workload; static drop is linear in current (Exit, 8)

[routing]
top_layer = "M7"              # the top routes signals on M1-M7 (requirements 7)
top_supply_layer = "M9"       # M8 and M9 carry power only; bumps on M9 (requirements 7, 8)

# ---- Clocks (requirements 5; Exit: 35 ps setup, 8 ps hold uncertainty) ----
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Any other clock is held to the core clock.
[[timing.clock]]
name = ["*"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# ---- Port budgets, functional mode (requirements 6), from the mean clock arrival ----
# Lane streams: 500 ps; the same budget holds for lane_ready back to the adjacent register file.
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Micro-op stream: 680 ps, both directions (uop_ready goes back to issue).
[[timing.port]]
name = ["uop_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# Line-write outputs, credit input and status output: 560 ps.
[[timing.port]]
name = ["lw_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Reset and test ports in functional mode: the longest functional budget, 680 ps.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# ---- Scan shift mode: every port against scan_clk, 40% of its period each way ----
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---- Drivers and loads, every port and mode ----
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ---- Throughput and latency (requirements 1, 3; Risks), from the bench's FIGURE lines ----
# FIGURE latency_cycles: most cycles from a segment's first staging read to its line write leaving the block.
[[goal]]
figure = "bench_latency_cycles"
max = 9

# FIGURE contig_cycles: first staging read to last line write of a 256-element, four-field, 32-bit,
# line-aligned contiguous store; FIGURE merge_ports: read from the capability register.
# 256 / merge ports cycles of drain plus the 9-cycle latency (64 + 9 at the planned 4 ports).
[[goal]]
figure = "contig_excess_cycles"
value = "bench_contig_cycles - 256.0 / bench_merge_ports"
max = 9

# The merge-port count stays in its accepted range (requirements 3).
[[goal]]
figure = "bench_merge_ports"
min = 2
max = 4

# FIGURE scatter_cycles: the same for 256 elements, each to its own line: 256 plus the latency.
[[goal]]
figure = "bench_scatter_cycles"
max = 265

# ---- Outline at RTL freeze (requirements 7): eight slices, channels of 8 um, a 100 um spine and the
# east end, 500.7 x 267.8 um (1.87:1) with the pass A slice; a slice sized to 54% shrinks it ----
[[goal]]
figure = "die_area_um2"
max = 134200
