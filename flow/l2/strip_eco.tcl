# Release 2.0 strip closing ECO

# Run the 1.0 closing ECO with the scan hops padded after each of its hold repairs
# Each repair stops after 1,000 passes, as at global route (flow/l2/strip_grt.tcl).
# The 1.0 script repairs hold with the resizer, then legalizes, routes and extracts the
# changes; the delay cells added here join those changes.
source $::env(PROJECT_ROOT)/flow/l2/scan_hold.tcl
rename repair_timing flow_repair_timing
proc repair_timing {args} {
    flow_repair_timing {*}$args -max_passes 1000 -max_iterations 1000
    if {"-hold" in $args} {
        pad_scan_hold $::env(HOLD_SLACK_MARGIN)
    }
}
source $::env(PROJECT_ROOT)/flow/scd_strip/eco.tcl
