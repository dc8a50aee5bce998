# Strip partition sign-off
include = ["signoff/scd_strip.limits.toml", "signoff/scd_strip.layout.toml"]
design = "designs/scd_strip.json"

# Release 1.0 databases
[files]
synth = "build/scd_strip/results/ihp-sg13g2/scd_strip/base/1_2_yosys.v"
odb = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.odb"
gds = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.gds"

# Power window: the sweep of line 9 with full pixel traffic, as at the top
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views, as make views writes them
[[rebuilt]]
committed = "views/scd_strip.lef"
built = "build/views/scd_strip.lef"

[[rebuilt]]
committed = "views/scd_strip_slow.lib"
built = "build/views/scd_strip_slow.lib"

[[rebuilt]]
committed = "views/scd_strip_typ.lib"
built = "build/views/scd_strip_typ.lib"

[[rebuilt]]
committed = "views/scd_strip_fast.lib"
built = "build/views/scd_strip_fast.lib"
