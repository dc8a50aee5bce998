# Strip routing settings

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Route with the strip's own layer reserve
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scd_strip/fastroute.tcl
