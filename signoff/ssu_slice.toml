# Astilbe-SSU slice partition: sign-off configuration that follows the implementation.
# The specification's part is the included locked file; the port budgets below are the
# project's own (derivation: constraints/README.md).
include = "signoff/ssu_slice.limits.toml"
design = "designs/ssu_slice.json"
patience = 2

[files]
synth = "build/ssu_slice/1_synth.v"
odb = "build/ssu_slice/7_eco.odb"
gds = "build/ssu_slice/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssu_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ssu_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/ssu_fault_pkg.sv", "tb/fakeregfile_64x64.sv"]
# The project's power view (design review DR-13): the kit's arcs at TT, scaled at SS and FF by
# the kit's own ratios (specification 5.7), without its placeholder internal and leakage power;
# the 2 mW a SRAM comes from the limits (make views builds the three).
lib = { slow = "build/views/fakeregfile_64x64_SS.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64_FF.lib" }

# Scan lockup latches (DLLx1) where a chain crosses from the root-gated flops to the ungated
# ones (the specification, section 12.1).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch between clock-gate domains on a chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# ---- Port budgets of the partition (project's own; constraints/README.md) ----
# Lane ports cross only the top's edge wiring: 0.60 ns outside the slice of the top's 0.50 ns budget plus edge wire.
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

# Top-to-slice and slice-to-top ports land on or leave from flops: the top takes 0.90 ns of each 1.25 ns path.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# scan_out leaves at the top's west edge: the top's 0.68 ns functional budget plus 0.36 ns across
# the top from the farthest slice and for the flat reading (constraints/README.md, section 3).
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.04]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ---- Clock-gate checks (tb/ssu_gate_checks.sv, rules in tb/ssu_gate_pkg.sv; specification
# 10.2-10.6, plan 4, DR-3 to DR-5). The gates' enables are inside the design, where the bench
# may not reach: this bench is ssu_tb with monitors bound to the ICG cells and to ssu_slice,
# and runs the same vector files. Its file list is the bench's in the design file, plus the
# binding file; keep the two lists in step.
[[extra_bench]]
top = "ssu_gate_tb"
files = ["rtl/top/clk_rst.sv",
         "rtl/top/uop_buf.sv",
         "rtl/top/uop_dec.sv",
         "rtl/top/seq.sv",
         "rtl/top/addr_q.sv",
         "rtl/top/merge_plan.sv",
         "rtl/top/steer.sv",
         "rtl/top/merge_data.sv",
         "rtl/top/lw_out.sv",
         "rtl/top/bist_ctl.sv",
         "rtl/top/ssu_top.sv",
         "tb/ssu_fault_pkg.sv",
         "tb/fakeregfile_64x64.sv",
         "tb/ssu_gate_pkg.sv",
         "tb/ssu_tb.sv",
         "tb/ssu_gate_checks.sv"]
plusargs = ["+test=workload", "+test=scatter", "+test=strided", "+test=formats", "+test=vl_edges", "+test=credits",
            "+test=stalls", "+test=config", "+test=reset", "+test=bist", "+test=bist_fault", "+test=cross"]

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
