# Top level sign-off
include = ["signoff/scd.limits.toml", "signoff/scd.layout.toml"]
design = "design.json"

# Power window: a sweep of line 9 with full pixel traffic and a DEM reload under way
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
