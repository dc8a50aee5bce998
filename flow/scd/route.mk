# Top routing settings

# Global routing layers of the top's own
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scd/fastroute.tcl

# Put antenna diodes at the strip boundary before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scd/antenna_diodes.tcl

# Leave the repair after global routing to the closing ECO
# On the top built on the strip views of runs/strip-eco-02, the flow's repair on global-route
# wires legalized its long-wire buffers up to 1,673 um away, since there are no rows over the
# strips, and the incremental global route then ended with congestion (GRT-0116). The closing
# ECO repairs on extracted wires with the crossing nets led through the rows (flow/scd/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# Repair antennas once global routes exist
# The hook takes the place of the flow's own repair after global routing.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scd/repair_antennas.tcl

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
