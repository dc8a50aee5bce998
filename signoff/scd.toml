# Top level sign-off
include = ["signoff/scd.limits.toml", "signoff/scd.layout.toml"]
design = "design.json"

# Release 1.0 databases
[files]
synth = "build/scd/results/ihp-sg13g2/scd/base/1_2_yosys.v"
odb = "build/scd/results/ihp-sg13g2/scd/eco/6_final.odb"
gds = "build/scd/results/ihp-sg13g2/scd/eco/6_final.gds"

# Strip partition, read through the views written from the routed strip
[[macro]]
name = "scd_strip"
lef = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip.lef"
gds = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.gds"
lib = { slow = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_slow.lib", typical = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_typ.lib", fast = "build/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_fast.lib" }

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
