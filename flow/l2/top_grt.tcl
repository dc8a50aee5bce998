# Release 2.0 top steps before global routing

# Put the antenna diodes at the strip boundary as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd/antenna_diodes.tcl

# The spare outputs are not held free of other wires before routing (flow/l2/strip_grt.tcl
# says why); their access is checked after routing (scripts/spare_access.tcl).
