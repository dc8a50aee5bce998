# Strip partition sign-off, release 1.2
include = ["signoff/scd_strip.limits.toml", "signoff/scd_strip.layout.toml"]
design = "designs/scd_strip_eco2.json"

# Release 1.2 databases: the metal-only ECO on the 1.1 strip, proved against synthesis of the patched RTL
[files]
synth = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/base/1_2_yosys.v"
odb = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.odb"
gds = "build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.gds"

# Frozen against the 1.1 strip: every cell and fill cell in its place, and the layers above
# Metal3 as they were (specification, section Release 1.2 patch)
[frozen]
start = "build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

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
max = 4

# Power window: the sweep of line 9 with full pixel traffic, as at the top
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views of release 1.2, as make eco2-views writes them
[[rebuilt]]
committed = "views_eco2/scd_strip.lef"
built = "build/eco2/views/scd_strip.lef"

[[rebuilt]]
committed = "views_eco2/scd_strip_slow.lib"
built = "build/eco2/views/scd_strip_slow.lib"

[[rebuilt]]
committed = "views_eco2/scd_strip_typ.lib"
built = "build/eco2/views/scd_strip_typ.lib"

[[rebuilt]]
committed = "views_eco2/scd_strip_fast.lib"
built = "build/eco2/views/scd_strip_fast.lib"
