kind = "block"
kit = "asap7"
cells = 112000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram7_128x64 = 2.5

[[goal]]
figure = "die_area_um2"
max = 21900
