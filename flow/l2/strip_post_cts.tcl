# Release 2.0 strip steps after the clock tree

# Balance the banks' clock pins and repair setup as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd_strip/post_cts.tcl

# Pad the scan hops under the hold margin, then legalize and connect the new cells
# The resizer's hold repair on the global routes left scan hops into the banks' write-data
# registers at -0.57 ns and did not move them in over 1,300 rounds, so the hops get their delay
# cells here, on the placement's wires. A scan hop is its own path, so a cell too many costs
# only shift time.
source $::env(PROJECT_ROOT)/flow/l2/scan_hold.tcl
pad_scan_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement
