# Strip placement settings

# Stitch scan chains by location
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scd_strip/scan_stitch.tcl
export SCAN_CHAINS = 7

# Release the east-end region after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scd_strip/release_regions.tcl

# Density
export PLACE_DENSITY = 0.60

# Connect the supplies of added cells before legal placement
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Stop at the end of placement on an unconstrained endpoint, an unmatched constraint, an
# illegal macro or an unconnected supply
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/place_gate.tcl
export GATE_SDC = $(PROJECT_ROOT)/constraints/scd_strip.sdc
