# Strip partition sign-off, release 2.0 (two lanes)
include = ["signoff/scd_strip.limits.toml", "signoff/scd_strip.layout.toml"]
design = "designs/scd_strip_l2.json"

# Release 2.0 databases: the two-lane strip rebuilt from synthesis of the patched RTL
[files]
synth = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/base/1_2_yosys.v"
odb = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.odb"
gds = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.gds"

# Power goal, derived in the specification (section Release 2.0 power goals)
[[goal]]
figure = "power_mw"
max = 77

# Power window: the sweep of line 9 with full pixel traffic, as at the top
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views of release 2.0, as make l2-views writes them
[[rebuilt]]
committed = "views_l2/scd_strip.lef"
built = "build/l2/views/scd_strip.lef"

[[rebuilt]]
committed = "views_l2/scd_strip_slow.lib"
built = "build/l2/views/scd_strip_slow.lib"

[[rebuilt]]
committed = "views_l2/scd_strip_typ.lib"
built = "build/l2/views/scd_strip_typ.lib"

[[rebuilt]]
committed = "views_l2/scd_strip_fast.lib"
built = "build/l2/views/scd_strip_fast.lib"
