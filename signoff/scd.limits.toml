# Discriminator top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the planned 13,000 of the top's own

[limits]
ir_drop_pct = 1.0              # the top's share of 1.6%: 2% of 1.2 V at 1.25 times the workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks: named clocks ahead of "*", scan shift ahead of the functional rate
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# ports: drive and load for every port, then the budgets by interface
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]

# throughput and latency from the workload run
[[goal]]
figure = "bench_line_cycles"
max = 512

[[goal]]
figure = "bench_latency_cycles"
max = 32

# outline frozen at RTL freeze: 4,684.80 x 2,971.08 um, from 52% partition utilization
[[goal]]
figure = "die_area_um2"
max = 13918916
