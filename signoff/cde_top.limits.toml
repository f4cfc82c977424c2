# Barramundi-CDE top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lnk*_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["lnk*_data", "lnk*_frame"]
modes = ["func"]
input_ns = [0.3, 0.95]
both_edges = true
against = "pin"

[[timing.port]]
name = ["outx_*", "outy_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 9.6

[[goal]]
figure = "bench_latency_cycles"
max = 90

[[goal]]
figure = "bench_latency_jitter_cycles"
max = 0
