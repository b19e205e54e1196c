kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8, fakeram7_256x32 = 1.1 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 6.667
uncertainty_ns = [0.010, 0.025]

# Outline at 63% utilization, cells, taps and macros over the core
[[goal]]
figure = "die_area_um2"
max = 50900
