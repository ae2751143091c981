# Lane partition of the acquisition engine: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# clocks run in every mode, since each mux holds flip-flops on both
[[timing.clock]]
name = ["clk_w"]
modes = ["w", "n", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_n"]
modes = ["w", "n", "shift"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["scan_clk"]
modes = ["w", "n", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at RTL freeze: die 39.47 x 114.21 um, core 1:3 at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4510
