# Top level layout and timing configuration

# The top's decks and gate-level runs are long at this size: every tool gets three times its time
patience = 3

# aclk is divided from clk by the chip with rising edges aligned
related_clocks = [["clk", "aclk"]]

# Modes: function first, then scan shift and the memory test
[[mode]]
name = "func"
sdc = ["constraints/scd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/scd.sdc"]

# Sun tables
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Supply taps
# One point at the centre of each TopMetal2 tap: VDD three north and two south, VSS two north
# and three south. The floorplan check compares these with the taps in the placed database.
[power]
sources.VDD = [
    ["TopMetal2", 454.34, 2958.08],
    ["TopMetal2", 2369.54, 2958.08],
    ["TopMetal2", 4204.94, 2958.08],
    ["TopMetal2", 1411.94, 26.50],
    ["TopMetal2", 3247.34, 26.50],
]
sources.VSS = [
    ["TopMetal2", 1372.04, 2944.58],
    ["TopMetal2", 3287.24, 2944.58],
    ["TopMetal2", 494.24, 13.00],
    ["TopMetal2", 2329.64, 13.00],
    ["TopMetal2", 4244.84, 13.00],
]

# Resets in shift, where test_mode hands every reset straight to its pin
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["shift"]
reason = "in test mode each reset bypasses its synchronizer and the tester holds it steady during shift"

# Memory-test request from the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request"]
reason = "tck level held until the TAP sees done, synchronized into clk by two flops"

# Scan ports that the flow stitches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after synthesis; the RTL ties their outputs to 0"

# Scan ports in every mode: a quarter of the clock period outside, since the tester's scan
# pins are registered next to the block and the chains start and end on a flop at the pin
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# Functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 40.0]

# AXI4-Lite responses carry only OKAY and SLVERR, so their low bit is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers only OKAY (00) and SLVERR (10), as the interface specifies"

# DRC decks: the kit's main rules; the extra rules are left out, as the release bars leave them
# out over 10,000 cells
[decks]
extra_rules = false
