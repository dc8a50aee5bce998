# Top level flow settings

# Design
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = scd
export DESIGN_NICKNAME = scd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/scd.sdc

# Sun-table SRAM views from the kit
export SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Strip views
# The strip is a hardened block, read through its abstract and one timing view per corner.
export SCD_STRIP_LEF = $(STRIP_VIEWS)/scd_strip.lef
export SCD_STRIP_LIB_PREFIX = $(STRIP_VIEWS)/scd_strip

# Macro views in every corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(SCD_STRIP_LEF)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(SCD_STRIP_LIB_PREFIX)_typ.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(SCD_STRIP_LIB_PREFIX)_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(SCD_STRIP_LIB_PREFIX)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(SCD_STRIP_LIB_PREFIX)_fast.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(STRIP_GDS)

# Repair at the slow and fast corners
export CORNERS = slow fast

# Stage settings
include $(PROJECT_ROOT)/flow/scd/synth.mk
include $(PROJECT_ROOT)/flow/scd/floorplan.mk
include $(PROJECT_ROOT)/flow/scd/place.mk
include $(PROJECT_ROOT)/flow/scd/cts.mk
include $(PROJECT_ROOT)/flow/scd/route.mk
