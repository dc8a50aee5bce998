# Strip partition flow settings

# Design
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = scd_strip
export DESIGN_NICKNAME = scd_strip
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(STRIP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/scd_strip.sdc

# Memory macro views from the kit
export SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Repair at the slow and fast corners
export CORNERS = slow fast

# Stage settings
include $(PROJECT_ROOT)/flow/scd_strip/synth.mk
include $(PROJECT_ROOT)/flow/scd_strip/floorplan.mk
include $(PROJECT_ROOT)/flow/scd_strip/place.mk
include $(PROJECT_ROOT)/flow/scd_strip/cts.mk
include $(PROJECT_ROOT)/flow/scd_strip/route.mk
