# Strip partition: layout and timing configuration

# Modes: the functional one first
[[mode]]
name = "func"
sdc = ["constraints/scd_strip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_strip.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/scd_strip.sdc"]

# Port budgets: the outside gets 35% of the period on every port, since a register in the top
# or in the neighbouring strip launches or captures each of them
[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 35]
driver = "sg13g2_buf_2"
load_ff = 20

# Memory banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the chains by place after global placement"

# DRC decks: the kit's main rules; the extra rules are left out, as the release bars leave them
# out over 10,000 cells, since with them the strip's DRC had not ended after two hours
[decks]
extra_rules = false
