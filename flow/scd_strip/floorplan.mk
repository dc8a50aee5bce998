# Strip floorplan settings

# Outline and core
# The core holds the placed cells of the re-pipelined strip and the four banks at 52%
# (817,258 um2 of cells and 600,410 um2 of banks over 2,726,200 um2). Its shape keeps the block,
# four stacked strips with their channels, bands and columns, at about 1.6:1. It is 163 rows
# high, and a margin of ten sites and one row surrounds it.
export DIE_AREA = 0 0 4434.24 623.70
export CORE_AREA = 4.80 3.78 4429.44 619.92

# Tracks and routing layers
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan flops, pins, banks, rows and grid
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scd_strip/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scd_strip/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scd_strip/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scd_strip/regions.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scd_strip/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scd_strip/pdn.tcl
