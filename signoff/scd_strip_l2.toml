# Strip partition sign-off, release 2.0 (two lanes)
include = ["signoff/scd_strip.limits.toml", "signoff/scd_strip.layout.toml"]
design = "designs/scd_strip_l2.json"

# Release 2.0 databases: the two-lane strip rebuilt from synthesis of the patched RTL
[files]
synth = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/base/1_2_yosys.v"
odb = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.odb"
gds = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.gds"

# Power goal, derived in the specification (section Release 2.0 power goals)
[[goal]]
figure = "power_mw"
max = 77

# Power window: the sweep of line 9 with full pixel traffic, as at the top
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

# Hand-off abstract and timing views of release 2.0, as make l2-strip-views writes them (make
# l2-views copies them into the release's views folder)
[[rebuilt]]
committed = "views_l2/scd_strip.lef"
built = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip.lef"

[[rebuilt]]
committed = "views_l2/scd_strip_slow.lib"
built = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_slow.lib"

[[rebuilt]]
committed = "views_l2/scd_strip_typ.lib"
built = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_typ.lib"

[[rebuilt]]
committed = "views_l2/scd_strip_fast.lib"
built = "build/l2/scd_strip/results/ihp-sg13g2/scd_strip/close/scd_strip_fast.lib"

# Strip-level bench: hand-off sends against the ray schedule, and memory test writes
[[extra_bench]]
top = "scd_strip_l2_handoff_tb"
files = ["build/l2/model/scd_model_pkg.sv", "tb/scd_strip_l2_handoff_tb.sv"]
inc = ["build/l2/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=handoff +seed=1", "+test=handoff +seed=2", "+test=bist_write +seed=1"]

# Top-level bench with the strips in place: tall terrain and line markers while in_valid is 0
[[extra_bench]]
top = "scd_l2_extra_tb"
files = ["build/l2/rtl/scd.v", "build/l2/rtl/scd_axi_regs.v", "build/l2/rtl/scd_dem_loader.v", "build/l2/rtl/scd_egress.v", "build/l2/rtl/scd_host_cmd.v",
         "build/l2/rtl/scd_ingress.v", "build/l2/rtl/scd_mbist.v", "build/l2/rtl/scd_reset_pipe.v", "build/l2/rtl/scd_reset_sync.v", "build/l2/rtl/scd_sun_seq.v",
         "build/l2/rtl/scd_sync.v", "build/l2/rtl/scd_tag_fifo.v", "build/l2/rtl/scd_tap.v", "build/l2/model/scd_model_pkg.sv", "tb/scd_l2_extra_tb.sv"]
inc = ["build/l2/tb", "build/l2/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=tall"]
