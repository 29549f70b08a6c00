# Astilbe-SSU top level: sign-off configuration that follows the implementation.
# The specification's part (limits, goals) is the included locked file.
include = ["signoff/ssu_top.limits.toml", "flow/ssu_top/power_sources.toml"]   # the grid's bump feed points, written by the grid script
design = "designs/ssu_top.json"
patience = 4                      # 216,000 cells as placed: every tool's time-out four times the default

[files]
synth = "build/ssu_top/1_synth.v"
odb = "build/ssu_top/7_eco.odb"
gds = "build/ssu_top/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssu_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ssu_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The staging SRAM (kit macro). The kit's model has the wrong ports; ours reads the
# bench's fault package (the specification, section 11.4).
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/ssu_fault_pkg.sv", "tb/fakeregfile_64x64.sv"]
# The project's power view (design review DR-13): the kit's arcs at TT, scaled at SS and FF by
# the kit's own ratios (specification 5.7), without its placeholder internal and leakage power;
# the 2 mW a SRAM comes from the limits (make views builds the three).
lib = { slow = "build/views/fakeregfile_64x64_SS.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64_FF.lib" }

# The hardened slice: abstract LEF and Liberty written from its database, one corner a session;
# its final GDS, which the top's GDS holds, so that the levels check ties the top's run to the
# slice's own run on the same GDS and RTL (signoff help levels).
[[macro]]
name = "ssu_slice"
lef = "build/ssu_slice/abstract/ssu_slice.lef"
gds = "build/ssu_slice/7_eco.gds"
lib = { slow = "build/ssu_slice/abstract/ssu_slice_SS.lib", typical = "build/ssu_slice/abstract/ssu_slice_TT.lib", fast = "build/ssu_slice/abstract/ssu_slice_FF.lib" }

# The committed feed points equal the ones the grid script writes.
[[rebuilt]]
committed = "flow/ssu_top/power_sources.toml"
built = "build/ssu_top/power_sources.toml"

# Outputs that the specification fixes at 0 and inputs that it reserves.
[[allow]]
what = "constant_output"
names = ["lw_addr[0]", "lw_addr[1]", "lw_addr[2]", "lw_addr[3]", "lw_addr[4]", "lw_addr[5]",
         "st_data[27]", "st_data[28]", "st_data[29]", "st_data[30]", "st_data[31]"]
reason = "lw_addr is the byte address of a 64-byte line, bits 5:0 zero (specification 2); no register has content above bit 26 and unlisted bits read 0 (specification 4, 4.1)"

[[allow]]
what = "unread_input"
names = ["uop_data[116]", "uop_data[117]", "uop_data[118]", "uop_data[119]", "uop_data[120]", "uop_data[121]",
         "uop_data[122]", "uop_data[123]", "uop_data[124]", "uop_data[125]", "uop_data[126]", "uop_data[127]"]
reason = "uop_data[127:116] are reserved in every micro-op and configuration packet (specification 3)"

# Scan ports stand in the RTL with outputs tied low; chains are stitched by the flow
# (the specification, section 12).
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# scan_in in func mode: its setup check is false there, by proof (constraints/README.md 4.1;
# make checks-scanfunc), so sign-off takes the ports as asynchronous inputs. They are static in func
# mode: with scan_en = 0 no register's next state depends on them. Pass B's whole run listed the 32
# slice-bound bits as unlisted crossings (runs/).
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan_in is static in func mode: scan_en = 0 holds every scan flop on D; proof in checks/scan_func (make checks-scanfunc)"

# ---- Clock-gate checks (tb/ssu_gate_checks.sv, rules in tb/ssu_gate_pkg.sv; specification
# 10.2-10.6, plan 4, DR-3 to DR-5). The gates' enables are inside the design, where the bench
# may not reach: this bench is ssu_tb with monitors bound to the ICG cells and to ssu_slice,
# and runs the same vector files. Its file list is the bench's in the design file, plus the
# binding file; keep the two lists in step.
[[extra_bench]]
top = "ssu_gate_tb"
files = ["tb/ssu_fault_pkg.sv",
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
