include = "signoff/acq_lane.limits.toml"
design = "designs/acq_lane.json"
patience = 3

[files]
synth = "build/acq_lane/synth/acq_lane.v"
def = "build/acq_lane/final/acq_lane.def"
gds = "build/acq_lane/final/acq_lane.gds"

[[mode]]
name = "w"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "n"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "mux"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acq_lane.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# lane budgets: the top's broadcast registers feed the inputs, its arbitration registers read the outputs;
# the inputs change at least 20 ps after the lane's clock, which the top's timing of the lane's view holds
[[timing.port]]
name = ["smp_*", "ctl_*"]
modes = ["w", "mux"]
input_pct = [2, 50]

[[timing.port]]
name = ["smp_*", "ctl_*"]
modes = ["n"]
input_pct = [1.25, 50]

[[timing.port]]
name = ["pk_*"]
modes = ["w", "n", "mux"]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
modes = ["w", "n", "mux"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["smp_*", "ctl_*"]
modes = ["shift", "capture"]
input_pct = [0.2, 40]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan capture, a mode of the project's own beside the specification's three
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
name = ["scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# handover check of the clock mux, a mode of the project's own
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
name = ["scan_clk"]
modes = ["mux"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# power from the sustained workload in W, of lane 0 in the top's bench
[power]
workload = "+test=workload_w +case=workload_w"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# clock mux and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_clk_mux.u_request_n.u_first", "u_clk_mux.u_request_w.u_first"]
reason = "the requested rate reaches each side of the clock mux through a two-flop synchroniser in that side's own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_enable_n", "u_clk_mux.u_enable_w"]
reason = "each side of the clock mux sees the other side's enable only through a two-flop synchroniser of its own (break before make)"

[[crossing]]
scheme = "reset"
from = ["acq_rst_n"]
to = ["u_rst_sync.u_first", "u_rst_sync.u_second", "u_clk_mux.u_request_n.u_first", "u_clk_mux.u_request_w.u_first"]
reason = "the reset is asserted asynchronously and released through the lane's reset synchroniser, and it forces the requested rate to W ahead of the request synchronisers"

[[crossing]]
scheme = "other"
from = ["acq_rst_n"]
to = ["u_clk_mux.u_enable_n"]
reason = "the reset clears the N-side enable at once; that enable reaches clk_acq only through the gate's latch, which stops clk_n at its next low phase, and the W side sees it through its own synchroniser"

# the lane on its own pins, for the reset release, clears, record timing and mux enables that the top hides
[[extra_bench]]
top = "acq_lane_tb"
files = ["tb/acq_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +clear_after=8"]
