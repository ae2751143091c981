# Top level of the acquisition engine: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeram_256x64 = 5.0
fakeram7_64x28 = 1.5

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
name = ["pclk"]
modes = ["w", "n", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["w", "n", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# south, samples from the deserializer
[[timing.port]]
name = ["smp_*"]
modes = ["w", "n"]
input_pct = [0, 45]

# south, acquisition report
[[timing.port]]
name = ["rpt_*"]
modes = ["w", "n"]
output_pct = [0, 50]

# south, estimate read port for the equalizer
[[timing.port]]
name = ["est_*"]
modes = ["w", "n"]
input_pct = [0, 40]
output_pct = [0, 50]

# west, APB4
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["w", "n"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: every word reported
[[goal]]
figure = "bench_min_samples_per_cycle"
min = 8.0

# report latency, pins to pins
[[goal]]
figure = "bench_max_report_latency_cycles"
max = 24

# estimate ready after the field's end
[[goal]]
figure = "bench_max_estimate_latency_cycles"
max = 3000

# outline at RTL freeze: die 450 x 150 um, long side south
[[goal]]
figure = "die_area_um2"
max = 67500
