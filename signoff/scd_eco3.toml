# Top level sign-off, release 1.3
include = ["signoff/scd.limits.toml", "signoff/scd.layout.toml"]
design = "designs/scd_eco3.json"

# Release 1.3 databases: the top laid out anew from synthesis of the patched RTL
[files]
synth = "build/eco3/scd/results/ihp-sg13g2/scd/base/1_2_yosys.v"
odb = "build/eco3/scd/results/ihp-sg13g2/scd/eco/6_final.odb"
gds = "build/eco3/scd/results/ihp-sg13g2/scd/eco/6_final.gds"

# Strip partition of release 1.3, read through its views and judged by its own sign-off run
[[macro]]
name = "scd_strip"
lef = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip.lef"
gds = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.gds"
lib = { slow = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_slow.lib", typical = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_typ.lib", fast = "build/eco3/scd_strip/results/ihp-sg13g2/scd_strip/eco/scd_strip_fast.lib" }
report = "build/signoff/scd_strip_eco3/report.json"

# Power window: a sweep of line 9 with full pixel traffic and a DEM reload under way
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Repair cases: beats before the first line start, tags of short lines, a sweep that meets a
# running hold, a refused memory test, the write readies and the TAP's report against rst_n
[[extra_bench]]
top = "scd_repair_tb"
files = ["build/eco3/model/scd_model_pkg.sv", "tb/scd_repair_tb.sv"]
inc = ["build/eco3/tb", "build/eco3/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=pre_sol", "+test=tag_burst", "+test=sweep_wait", "+test=refused_status", "+test=axi_reset", "+test=tap_reset", "+test=dem_free"]

# Hand-off views of release 1.3, written by make eco3-views and committed in views_eco3
[[rebuilt]]
committed = "views_eco3/scd.lef"
built = "build/eco3/views/scd.lef"

[[rebuilt]]
committed = "views_eco3/scd_slow.lib"
built = "build/eco3/views/scd_slow.lib"

[[rebuilt]]
committed = "views_eco3/scd_typ.lib"
built = "build/eco3/views/scd_typ.lib"

[[rebuilt]]
committed = "views_eco3/scd_fast.lib"
built = "build/eco3/views/scd_fast.lib"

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
