# Release 2.0 strip closing round

# Run the 1.0 closing round with the scan hops padded after each of its hold repairs
# The scan hops are left out of each repair and padded after it (flow/l2/scan_repair.tcl).
# The 1.0 script repairs hold with the resizer on each corner's wires, then legalizes, routes and
# extracts the changes; the delay cells added here join those changes.
source $::env(PROJECT_ROOT)/flow/l2/scan_repair.tcl
# Its routes of the changed nets hold other nets' Metal2 off the spare outputs, as the route
# stage's detailed route does
source $::env(PROJECT_ROOT)/flow/l2/spare_pins.tcl
hold_spare_outputs_in_routes
source $::env(PROJECT_ROOT)/flow/scd_strip/close.tcl

