# Strip partition sign-off, release 1.3
include = ["signoff/scd_strip.limits.toml", "signoff/scd_strip.layout.toml"]
design = "designs/scd_strip_eco3.json"

# Release 1.3 databases: the 1.2 strip as it stands, since the repair leaves the strip's RTL as it
# is; its synthesis is the 1.2 strip's
[files]
synth = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/base/1_2_yosys.v"
odb = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.odb"
gds = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.gds"

# The layout is the 1.2 strip's: make eco3-strip-views copies its final database and GDS byte
# for byte (cp), so no ECO figure applies. [frozen] cannot hold a layout against itself (the
# sign-off refuses a start that is the final layout), and is left out.

# Power window: the sweep of line 9 with full pixel traffic, as at the top
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Timing views of release 1.3, written in shift by make eco3-strip-views; the abstract is 1.2's
[[rebuilt]]
committed = "views_eco3/scd_strip_slow.lib"
built = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_slow.lib"

[[rebuilt]]
committed = "views_eco3/scd_strip_typ.lib"
built = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_typ.lib"

[[rebuilt]]
committed = "views_eco3/scd_strip_fast.lib"
built = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_fast.lib"
