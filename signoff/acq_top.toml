include = "signoff/acq_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/routed/acq_top.def"
gds = "build/acq_top/routed/acq_top.gds"

[[mode]]
name = "w"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "n"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "mux"
sdc = ["constraints/acq_top.sdc"]

# memories, with our own models since the kit ships none that fits
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the hardened lane, with views written from its routed layout
[[macro]]
name = "acq_lane"
lef = "build/acq_lane/views/acq_lane.lef"
gds = "build/acq_lane/final/acq_lane.gds"
lib = { slow = "build/acq_lane/views/acq_lane_SS.lib", typical = "build/acq_lane/views/acq_lane_TT.lib", fast = "build/acq_lane/views/acq_lane_FF.lib" }

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# scan ports carry data only in shift; in the functional modes they need only settle within the cycle
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["w", "n"]
input_pct = [0, 10]
output_pct = [0, 10]

# handover check of the top's clock mux, a mode of the project's own, with the budgets of modes w and n
[[timing.port]]
name = ["smp_*"]
modes = ["mux"]
input_pct = [0, 45]

[[timing.port]]
name = ["rpt_*"]
modes = ["mux"]
output_pct = [0, 50]

[[timing.port]]
name = ["est_*"]
modes = ["mux"]
input_pct = [0, 40]
output_pct = [0, 50]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["mux"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["mux"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.clock]]
name = ["clk_w", "clk_acq_w"]
modes = ["mux"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_n", "clk_acq_n"]
modes = ["mux"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["pclk", "scan_clk"]
modes = ["mux"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan capture, a mode of the project's own, with the budgets of shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.clock]]
name = ["clk_w"]
modes = ["capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_n"]
modes = ["capture"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["pclk", "scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# power from the sustained workload in W, after the tables are loaded
[power]
workload = "+test=workload_w +case=workload_w"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
