# chest_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["pilot_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[goal]]
figure = "bench_segment_cycles"
max = 3300

# Outline fixed at RTL freeze: die 304.776 x 709.560 um
[[goal]]
figure = "die_area_um2"
max = 216257
