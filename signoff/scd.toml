# Top level sign-off
include = ["signoff/scd.limits.toml", "signoff/scd.layout.toml"]
design = "design.json"

# Power window: a sweep of line 9 with full pixel traffic and a DEM reload under way
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views, as make views writes them
[[rebuilt]]
committed = "views/scd.lef"
built = "build/views/scd.lef"

[[rebuilt]]
committed = "views/scd_slow.lib"
built = "build/views/scd_slow.lib"

[[rebuilt]]
committed = "views/scd_typ.lib"
built = "build/views/scd_typ.lib"

[[rebuilt]]
committed = "views/scd_fast.lib"
built = "build/views/scd_fast.lib"
