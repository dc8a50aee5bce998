# Release 2.0 strip steps before global routing

# Set the strip's layer reserve as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd_strip/fastroute.tcl

# The spare outputs are not held free of other wires here: routing obstructions over them
# (Via1 and Metal2 of each pin's size) left the stand-in top's detailed route with about 130
# violations that did not clear, each a cluster's own tie net shorted to an obstruction beside
# the gate's inputs. Their access is checked after routing (scripts/spare_access.tcl).

# Leave the scan hops out of the flow's repair on the global routes, then pad them
source $::env(PROJECT_ROOT)/flow/l2/scan_repair.tcl
