# Strip routing settings

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Route with the strip's own layer reserve
# The floorplan stores the common reserve in the database, so the strip's is set again just
# before global routing. A route that still overflows after 10 extra iterations goes on to the
# detailed router instead of stopping the flow.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scd_strip/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
