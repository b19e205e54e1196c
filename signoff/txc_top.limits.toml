kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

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
modes = ["shift"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "shift_ph*"
modes = ["shift"]
period_ns = 6.667
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 6.667
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "stream_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "l2_wr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_pct = [0, 50]

[[goal]]
figure = "bench_blocks_per_kcycle"
min = 5700

# 2:1 outline with the tiles at 63% utilization and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 408300
