kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Metal density is judged on the merged block, which fills TopMetal1 and TopMetal2 over the partitions

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline for 52% utilization, 1,456.64 x 737.54 um
[[goal]]
figure = "die_area_um2"
max = 1074400
