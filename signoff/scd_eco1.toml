# Top level sign-off, release 1.1
include = ["signoff/scd.limits.toml", "signoff/scd.layout.toml"]
design = "designs/scd_eco1.json"

# Release 1.1 databases: the top's ECO on the signed-off 1.0 top, whose RTL is unchanged
[files]
synth = "build/scd/results/ihp-sg13g2/scd/base/1_2_yosys.v"
odb = "build/eco1/scd/results/ihp-sg13g2/scd/eco/6_final.odb"
gds = "build/eco1/scd/results/ihp-sg13g2/scd/eco/6_final.gds"

# Strip partition of release 1.1, read through its views and judged by its own sign-off run
[[macro]]
name = "scd_strip"
lef = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip.lef"
gds = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.gds"
lib = { slow = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_slow.lib", typical = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_typ.lib", fast = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_fast.lib" }
report = "build/signoff/scd_strip_eco1/report.json"

# Frozen against the signed-off 1.0 top
[frozen]
start = "build/scd/results/ihp-sg13g2/scd/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spare_*",  # spare flops, each clocked from a leaf with room
]
reason = "the release 1.1 ECO adds one spare scan flop in each spare cluster, clocked from a leaf with room under the fanout limit and scanned like every other flop"

# The ECO's own targets, derived in the specification (section ECO targets): every 1.0 cell
# stays (none moved or removed); cells added are 16 spare clusters of 9 cells and up to 16
# leaf buffers, 160 in all, with 20% for the repairs' buffers; nets rerouted are the about 140
# nets whose pins change, times 2 for the neighbours and the clock trunk's rule nets that the
# detailed router routes again.
[[goal]]
figure = "cells_added"
max = 192

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Power window: a sweep of line 9 with full pixel traffic and a DEM reload under way
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views of release 1.1, as make eco1-views writes them
[[rebuilt]]
committed = "views_eco1/scd.lef"
built = "build/eco1/views/scd.lef"

[[rebuilt]]
committed = "views_eco1/scd_slow.lib"
built = "build/eco1/views/scd_slow.lib"

[[rebuilt]]
committed = "views_eco1/scd_typ.lib"
built = "build/eco1/views/scd_typ.lib"

[[rebuilt]]
committed = "views_eco1/scd_fast.lib"
built = "build/eco1/views/scd_fast.lib"

# Crossings whose reasons rest on the release's RTL: the resets, and the memory test's done and
# result words
# Resets in function and memory test
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each asserted at once and released through its own two-flop synchronizer"

# Memory-test done back to the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "clk level held until the request falls, synchronized into tck by two flops"

# Memory-test result words
[[crossing]]
scheme = "qualified"
from = ["u_mbist.refused", "u_mbist.fail"]
reason = "held while done is high and copied into tck registers only once the synchronized done has risen"
