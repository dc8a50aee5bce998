# Release 2.0 top settings that differ from the 1.0 top's

# Placement density
# At the 1.0 top's 0.50 the placer spread the DEM loader and the register file along the west
# column beside strip 0, so that 162 of their own nets crossed the column's latitude y = 2,300 um
# (508 crossing nets in all, against about 550 vertical tracks). At 0.60 the loader keeps
# together (455 crossing nets, runs/top-l2-02); 0.70 left a cell that detailed placement could
# not legalize.
L2_TOP_PLACE_DENSITY = 0.60

# Antenna repair after global routing
# The 1.0 top's repair after the global route stopped the 2.0 top's stage on congestion
# (GRT-0232, runs/top-l2-02); the step after the 2.0 top's global route only counts the
# violations, which the antenna stage after the ECO repairs on the detailed routes.
L2_TOP_POST_GRT_TCL = flow/l2/grt_antenna_check.tcl
