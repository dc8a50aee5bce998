# Strip partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000

[limits]
ir_drop_pct = 0.6              # the strip's share of 1.6%: 2% of 1.2 V at 1.25 times the workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks: scan shift first, since the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# outline frozen at RTL freeze: 4,434.24 x 623.70 um, 52% of cells and banks over the core
[[goal]]
figure = "die_area_um2"
max = 2765636
