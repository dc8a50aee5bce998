# Top floorplan settings

# Bands around the strip stack
# The four strips stand at one x, north to south, with plain channels between them. Widths are
# multiples of the site width (0.48 um) and heights of the row height (3.78 um), so that strips
# and SRAMs sit on the row grid.
export SCD_WEST_UM = 150.24
export SCD_EAST_UM = 100.32
export SCD_NORTH_UM = 325.08
export SCD_SOUTH_UM = 60.48
export SCD_CHANNEL_UM = 30.24

# Supply bar regions
# The north and south supply bars lie between the core and the die edge, so the core starts at
# the south band's top and ends a bar region below the die's north edge.
export SCD_NORTH_BARS_UM = 56.70
export SCD_SIDE_MARGIN_UM = 9.60

# Outline from the strip's size
# Width is west column, strip and east column; height is south band, four strips, three
# channels and north band.
SCD_OUTLINE := $(shell awk -v west=$(SCD_WEST_UM) -v east=$(SCD_EAST_UM) -v north=$(SCD_NORTH_UM) \
	-v south=$(SCD_SOUTH_UM) -v channel=$(SCD_CHANNEL_UM) \
	'$$1 == "SIZE" { printf "%.2f %.2f", west + $$2 + east, south + 4 * $$4 + 3 * channel + north; exit }' \
	$(SCD_STRIP_LEF) 2>/dev/null)
ifeq ($(SCD_OUTLINE),)
$(error no SIZE in the strip abstract $(SCD_STRIP_LEF))
endif
SCD_DIE_WIDTH := $(word 1,$(SCD_OUTLINE))
SCD_DIE_HEIGHT := $(word 2,$(SCD_OUTLINE))
export DIE_AREA = 0 0 $(SCD_DIE_WIDTH) $(SCD_DIE_HEIGHT)
export CORE_AREA = $(SCD_SIDE_MARGIN_UM) $(SCD_SOUTH_UM) \
	$(shell awk 'BEGIN { printf "%.2f %.2f", $(SCD_DIE_WIDTH) - $(SCD_SIDE_MARGIN_UM), $(SCD_DIE_HEIGHT) - $(SCD_NORTH_BARS_UM) }')

# Tracks and routing layers
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan flops, pins, macros, rows and grid
# Pins are placed by script in the floorplan step, so the kit's pad views stay out.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scd/scan_flops.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scd/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scd/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scd/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scd/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scd/pdn_pins.tcl
