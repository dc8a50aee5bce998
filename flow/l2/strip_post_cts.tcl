# Release 2.0 strip steps after the clock tree

# Balance the banks' clock pins and repair setup as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd_strip/post_cts.tcl

# Pad the scan hops into the banks' write-data registers, then legalize and connect the new cells
# The resizer's hold repair on the global routes left these hops at -0.57 ns and did not move
# them in over 1,300 rounds, so they get their delay cells here, on the placement's wires. A
# scan hop is its own path, so a cell too many costs only shift time. The other hops stay with
# the resizer: padding every scan hop here put 1,228 delay cells into the strip, most of them in
# the row copy's entries, and the global route after repair then ended congested there.
source $::env(PROJECT_ROOT)/flow/l2/scan_hold.tcl
pad_scan_hold $::env(HOLD_SLACK_MARGIN) {u_ring/g_bank*wdata_q*}
detailed_placement
global_connect
estimate_parasitics -placement
