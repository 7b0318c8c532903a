kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "smp*"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "beam_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "steer_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "nav_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "tdi"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tms"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tdo*"
modes = ["func", "bist"]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_latency_cycles"
max = 10

[[goal]]
figure = "bench_beam_interval_cycles"
max = 4

[[goal]]
figure = "bench_update_cycles"
max = 1000

# Block outline, 2,212.64 x 3,043.34 um
[[goal]]
figure = "die_area_um2"
max = 6734000
