include = "signoff/acq_top.limits.toml"
design = "design.json"
patience = 4

[vars]
power_mode = "w"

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

# power from the sustained workload of the mode given, W unless -D power_mode=n
[power]
mode = "$power_mode"
workload = "+test=workload_$power_mode +case=workload_$power_mode"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# pprot is part of APB4 and ignored, as the interface specification states
[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the engine has no protected or secure registers, so the protection type of an access is ignored"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.u_agent.acknowledge", "u_apb.u_agent.config_valid", "u_apb.u_agent.ready"]
reason = "the APB handshake's request and acknowledge, the configuration-valid flag and the acquisition side's ready flag each reach the other clock through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_enable_w", "u_clk_mux.u_enable_n", "u_lane*.clk_sel_w", "u_lane*.clk_sel_n"]
reason = "each clock mux's enables reach the other side of the top's mux and the control only through two-flop synchronisers (break before make)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_kind"]
reason = "an APB request's address, data and kind are held while its request flag passes the synchroniser, and are taken only once the synchronised flag arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_agent.response_data", "u_apb.u_agent.response_error"]
reason = "the response is held while the acknowledge flag passes the synchroniser, and the APB side takes it only once the synchronised flag arrives"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst_sync.u_first", "u_apb_rst_sync.u_second"]
reason = "the APB reset is asserted asynchronously and released through the APB side's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["acq_rst_n"]
to = ["u_rst_sync.u_first", "u_rst_sync.u_second", "u_clk_mux.u_request_n.u_first", "u_clk_mux.u_request_w.u_first"]
reason = "the acquisition reset is asserted asynchronously and released through the top's reset synchroniser, and it forces the requested rate to W ahead of the mux's request synchronisers"

[[crossing]]
scheme = "other"
from = ["acq_rst_n"]
to = ["u_clk_mux.u_enable_n"]
reason = "the reset clears the N-side enable at once; that enable reaches clk_acq only through the gate's latch, which stops clk_n at its next low phase, and the W side sees it through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_clk_mux.u_request_n.u_first", "u_clk_mux.u_request_w.u_first", "u_control.u_rate_sync.u_first"]
reason = "the requested rate reaches each side of the top's mux and the control through two-flop synchronisers in their own domains"

[[crossing]]
scheme = "other"
from = ["acq_rst_n", "rate_sel"]
to = ["u_lane*.acq_rst_n", "u_lane*.rate_sel"]
reason = "inside each lane these inputs reach only its reset synchroniser and its mux's request synchronisers, which the lane's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_ingress.current", "u_ingress.previous", "u_ingress.lane_valid", "u_ingress.lane_word128", "u_ingress.lane_clear", "u_ingress.lane_block_end", "u_lane*.pk_*"]
reason = "each of the nine muxes synchronises rate_sel on its own, so in a rate switch a lane's clock can stop an edge before or after the top's (specification, Rate switch); the control aborts the engine and clears the lanes across every switch, so nothing that crosses then is used, and on a steady rate the broadcast into the lanes and their peak records into the arbiter are synchronous and timed as such; the lane's view takes every clock, which makes its pins look like a domain of their own"
