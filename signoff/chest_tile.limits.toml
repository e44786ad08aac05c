# chest_tile: the specification's limits for the hardened partition

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_128x64 = 2.0 }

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

[[goal]]
figure = "macro_area_um2"
min = 3932

# Outline fixed at RTL freeze: die 116.208 x 173.340 um from the 54% start
[[goal]]
figure = "die_area_um2"
max = 20144
