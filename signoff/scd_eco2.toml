# Top level sign-off, release 1.2
include = ["signoff/scd.limits.toml", "signoff/scd.layout.toml"]
design = "designs/scd_eco2.json"

# Release 1.2 databases: the metal-only ECO on the 1.1 top, proved against synthesis of the patched RTL
[files]
synth = "build/eco2/scd/results/ihp-sg13g2/scd/base/1_2_yosys.v"
odb = "build/eco2/scd/results/ihp-sg13g2/scd/eco/6_final.odb"
gds = "build/eco2/scd/results/ihp-sg13g2/scd/eco/6_final.gds"

# Strip partition of release 1.2, read through its views and judged by its own sign-off run
[[macro]]
name = "scd_strip"
lef = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip.lef"
gds = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.gds"
lib = { slow = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_slow.lib", typical = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_typ.lib", fast = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_fast.lib" }
report = "build/signoff/scd_strip_eco2/report.json"

# Frozen against the 1.1 top: every cell and fill cell in its place, and the layers above
# Metal4 as they were (specification, section Release 1.2 patch)
[frozen]
start = "build/eco1/scd/results/ihp-sg13g2/scd/eco/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The ECO's own targets, derived in the specification (section Release 1.2 patch): no cell is
# added, removed, moved or resized, and the nets rerouted are the patch's changed nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14

# Power window: a sweep of line 9 with full pixel traffic and a DEM reload under way
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views of release 1.2, as make eco2-views writes them
[[rebuilt]]
committed = "views_eco2/scd.lef"
built = "build/eco2/views/scd.lef"

[[rebuilt]]
committed = "views_eco2/scd_slow.lib"
built = "build/eco2/views/scd_slow.lib"

[[rebuilt]]
committed = "views_eco2/scd_typ.lib"
built = "build/eco2/views/scd_typ.lib"

[[rebuilt]]
committed = "views_eco2/scd_fast.lib"
built = "build/eco2/views/scd_fast.lib"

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
