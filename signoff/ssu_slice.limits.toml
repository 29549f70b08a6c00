# Astilbe-SSU slice partition: the specification's limits (locked).
# Source: the requirements, sections 3, 5, 7, 8 and Exit criteria.
# Port budgets of this partition are the project's own (signoff/ssu_slice.toml).

kind = "block"
kit = "asap7"
cells = 50000                 # ceiling: twice the 25,000-cell estimate (requirements 3)

[limits]
derate_percent = 5            # 5% OCV, early and late (Exit)
ir_drop_pct = 2.4             # 3% at 1.25 x peak = 2.4% at the peak workload; static drop is linear in current (Exit, 8)

[routing]
top_layer = "M6"              # slices route signals on M1-M6 (requirements 7)
top_supply_layer = "M7"       # M8 and M9 belong to the top's grid (requirements 7, 8)

[power]
macro_mw.fakeregfile_64x64 = 2.0   # 2 mW per staging SRAM (requirements 8)

# Core clock, functional mode (requirements 5; Exit: 35 ps setup, 8 ps hold uncertainty).
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# Scan shift clock, shift mode only; at this level it enters on the clk port (requirements 5).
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

# ---- Outline at RTL freeze (Exit: slice utilization 54% at RTL freeze) ----
# The frozen netlist's cells, taps and four SRAMs take about 3,900 um2 (52.4% of the pass A core of
# 7,446 um2 at floorplan). 54% of the core, with the 1.08 um core inset, gives a die of about
# 7,600 um2; the band holds utilization at floorplan between about 53.6% and 54.9%.
[[goal]]
figure = "die_area_um2"
min = 7480
max = 7660
