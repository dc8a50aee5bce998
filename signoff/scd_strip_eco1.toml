# Strip partition sign-off, release 1.1
include = ["signoff/scd_strip.limits.toml", "signoff/scd_strip.layout.toml"]
design = "designs/scd_strip_eco1.json"

# Release 1.1 databases: the ECO on the closed 1.0 strip, proved against synthesis of the patched RTL
[files]
synth = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/base/1_2_yosys.v"
odb = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.odb"
gds = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.gds"

# Frozen against the closed 1.0 strip
[frozen]
start = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_illum/*_sat_q*",         # the saturated bit's stage flops, on leaves of their cold flops' branches
    "u_illum/band_sat*",        # the corrector's last stage flop of the saturated bit
    "u_classify/test*_sat_q*",  # the classifier's two stage flops of the saturated bit
    "spare_*",                  # spare flops, each clocked from a leaf with room
]
reason = "the release 1.1 ECO adds scan flops to clock leaves that had room under the fanout limit: the saturated bit's 17 stage flops beside the cold bit's flops, and one spare flop in each spare cluster, which must be clocked and scanned like every other flop"

# The ECO's own targets, derived in the specification (section ECO targets): every 1.0 cell
# stays (none moved or removed); cells added are the saturated bit's 17 flops and their 17 tie
# cells, the 13 gates of its test, 3 gates forcing code 5, 15 spare clusters of 9 cells and up
# to 2 leaf buffers, 187 in all, with 20% for the repairs' buffers (the diodes are physical
# cells, which the count leaves out, as it leaves out fill); nets rerouted are the nets
# whose pins change (523), times 1.7 for the neighbours that the detailed router routes again.
[[goal]]
figure = "cells_added"
max = 225

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

# Power window: the sweep of line 9 with full pixel traffic, as at the top
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views of release 1.1, as make eco1-views writes them
[[rebuilt]]
committed = "views_eco1/scd_strip.lef"
built = "build/eco1/views/scd_strip.lef"

[[rebuilt]]
committed = "views_eco1/scd_strip_slow.lib"
built = "build/eco1/views/scd_strip_slow.lib"

[[rebuilt]]
committed = "views_eco1/scd_strip_typ.lib"
built = "build/eco1/views/scd_strip_typ.lib"

[[rebuilt]]
committed = "views_eco1/scd_strip_fast.lib"
built = "build/eco1/views/scd_strip_fast.lib"
