# Top placement settings

# Density
# The top's own logic fills about a quarter of its rows; a moderate target keeps each unit near
# the pins and macros it serves.
export PLACE_DENSITY = 0.50

# Place for wire length and timing
# The routability mode reverted again and again and did not converge with the strips' full
# obstructions (weighted congestion 1.57 to 1.41); congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair setup before legal placement
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scd/repair_place.tcl

# Cap the placement density under the sun tables and keep repair off the hand-off nets
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scd/pre_place.tcl

# Keep port registers beside their pins, then stitch the top's own scan chains
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scd/global_place.tcl
