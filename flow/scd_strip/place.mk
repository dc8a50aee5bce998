# Strip placement settings

# Stitch scan chains by location
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scd_strip/scan_stitch.tcl
export SCAN_CHAINS = 8

# Release the unit regions after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scd_strip/release_regions.tcl

# Density
# Units stay compact at 0.70, where 0.60 spread each of them along the whole strip.
export PLACE_DENSITY = 0.70

# Repair setup before legal placement
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scd_strip/repair_place.tcl

# Connect the supplies of added cells before legal placement
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Stop at the end of placement on an unconstrained endpoint, an unmatched constraint, an
# illegal macro or an unconnected supply
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/place_gate.tcl
export GATE_SDC = $(PROJECT_ROOT)/constraints/scd_strip.sdc
