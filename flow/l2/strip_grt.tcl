# Release 2.0 strip steps before global routing

# Set the strip's layer reserve as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd_strip/fastroute.tcl

# The spare outputs are not held free of other wires here: routing obstructions over them
# (Via1 and Metal2 of each pin's size) left the stand-in top's detailed route with about 130
# violations that did not clear, each a cluster's own tie net shorted to an obstruction beside
# the gate's inputs. Their access is checked after routing (scripts/spare_access.tcl).

# Bound the flow's repair on the global routes, then pad the scan hops that it leaves
# On the first route of the 2.0 strip the resizer took the hold misses from 1,317 endpoints
# and -128.6 ns to -0.63 ns in about 1,000 passes, then went on past 1,230 passes with the
# worst endpoint, a scan hop into u_illum/sun_q[30] (-0.217 ns), unchanged, and the stage was
# stopped. A scan data pin is the end of its hop alone, so a delay cell in front of it changes
# no other path; the flow legalizes the new cells and routes their nets after this repair.
source $::env(PROJECT_ROOT)/flow/l2/scan_hold.tcl
rename repair_timing flow_repair_timing
proc repair_timing {args} {
    flow_repair_timing {*}$args -max_passes 1000 -max_iterations 1000
    if {"-setup" ni $args} {
        pad_scan_hold $::env(HOLD_SLACK_MARGIN)
    }
}
