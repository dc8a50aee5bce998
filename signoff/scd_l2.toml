# Top level sign-off, release 2.0 (two lanes)
include = ["signoff/scd.limits.toml", "signoff/scd.layout.toml"]
design = "designs/scd_l2.json"

# Release 2.0 databases: the top rebuilt from synthesis of the patched RTL
[files]
synth = "build/l2/scd/results/ihp-sg13g2/scd/base/1_2_yosys.v"
odb = "build/l2/scd/results/ihp-sg13g2/scd/eco/6_final.odb"
gds = "build/l2/scd/results/ihp-sg13g2/scd/eco/6_final.gds"

# Strip partition of release 2.0, read through its views and judged by its own sign-off run
[[macro]]
name = "scd_strip"
lef = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip.lef"
gds = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.gds"
lib = { slow = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_slow.lib", typical = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_typ.lib", fast = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_fast.lib" }
report = "build/signoff/scd_strip_l2/report.json"

# Static drop tightened from the 1.0% share to 0.85% (specification, section Release 2.0 power goals)
# The sign-off command refuses this as a [limits] entry over the locked file's 1.0, so a goal on
# the same figure holds it.
[[goal]]
figure = "ir_drop_pct"
max = 0.85

# Power goal: four strips at their goal and the top's own logic (specification, section
# Release 2.0 power goals)
[[goal]]
figure = "power_mw"
max = 331

# Power window: a sweep of line 9 with full pixel traffic and a DEM reload under way
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views of release 2.0, as make l2-views writes them
[[rebuilt]]
committed = "views_l2/scd.lef"
built = "build/l2/views/scd.lef"

[[rebuilt]]
committed = "views_l2/scd_slow.lib"
built = "build/l2/views/scd_slow.lib"

[[rebuilt]]
committed = "views_l2/scd_typ.lib"
built = "build/l2/views/scd_typ.lib"

[[rebuilt]]
committed = "views_l2/scd_fast.lib"
built = "build/l2/views/scd_fast.lib"

# Tall terrain and line markers while in_valid is 0, every output beat against the model
[[extra_bench]]
top = "scd_l2_extra_tb"
files = ["build/l2/model/scd_model_pkg.sv", "tb/scd_l2_extra_tb.sv"]
inc = ["build/l2/tb", "build/l2/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=tall"]

# Repair cases: beats before the first line start, tags of short lines, a sweep that meets a
# running hold, a refused memory test, the write readies and the TAP's report against rst_n
[[extra_bench]]
top = "scd_repair_tb"
files = ["build/l2/model/scd_model_pkg.sv", "tb/scd_repair_tb.sv"]
inc = ["build/l2/tb", "build/l2/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=pre_sol", "+test=tag_burst", "+test=sweep_wait", "+test=refused_status", "+test=axi_reset", "+test=tap_reset", "+test=dem_free"]

# Crossings whose reasons rest on the release's RTL: the resets, and the memory test's done and
# result words
# Resets in function and memory test
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each asserted at once and released through its own two-flop synchronizer; aresetn reaches the register file's synchronous resets through two aclk flops, and rst_n reaches its write readies through one aclk flop on the clk domain's running flag, so the readies change only at aclk edges"

# Memory-test done back to the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "clk level held until the request falls or rst_n clears it, synchronized into tck by two flops"

# Memory-test result words
[[crossing]]
scheme = "qualified"
from = ["u_mbist.refused", "u_mbist.fail_q"]
reason = "loaded only in the cycle that raises done and kept through rst_n until the next test ends, copied into tck registers only once the synchronized done has risen"
