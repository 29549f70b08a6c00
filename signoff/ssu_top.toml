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
# The project's power view (design review DR-13): the kit's arcs, without its placeholder
# internal and leakage power; the 2 mW a SRAM comes from the limits (make views builds it).
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

# The hardened slice: abstract LEF and Liberty written from its database, one corner a session.
[[macro]]
name = "ssu_slice"
lef = "build/ssu_slice/abstract/ssu_slice.lef"
lib = { slow = "build/ssu_slice/abstract/ssu_slice_SS.lib", typical = "build/ssu_slice/abstract/ssu_slice_TT.lib", fast = "build/ssu_slice/abstract/ssu_slice_FF.lib" }

# The committed feed points equal the ones the grid script writes.
[[rebuilt]]
committed = "flow/ssu_top/power_sources.toml"
built = "build/ssu_top/power_sources.toml"

# Scan ports stand in the RTL with outputs tied low; chains are stitched by the flow
# (the specification, section 12).
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
