# Top routing settings

# Global routing layers of the top's own
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scd/fastroute.tcl

# Put antenna diodes at the strip boundary before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scd/antenna_diodes.tcl

# Repair antennas once global routes exist
# The hook takes the place of the flow's own repair after global routing.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scd/repair_antennas.tcl

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
