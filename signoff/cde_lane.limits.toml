# Barramundi-CDE lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power.macro_mw]
fakeregfile_32x46 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lnk_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["lnk_data", "lnk_frame"]
modes = ["func"]
input_ns = [0.3, 0.95]
both_edges = true
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the lane's outline at the specification's 53% utilization (synthesized cells and banks over the core):
# about 8,320 um2 at W = 9 and 8,622 um2 at W = 10, with a 1.08 um core margin
[[goal]]
figure = "die_area_um2"
min = 8100
max = 8650
