# Project checks beside sign-off, included by the root Makefile

# Name the inputs
# Each check reads what the levels' final stages and sign-off runs leave, and builds nothing.
CHECK_WORK = build/checks
CHECK_STRIP_RESULTS ?= $(STRIP_ECO_RESULTS)
CHECK_TOP_RESULTS ?= $(or $(TOP_ECO_RESULTS),build/scd/results/$(PLATFORM)/scd/eco)
CHECK_STRIP_ODB ?= $(CHECK_STRIP_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_STRIP_IR ?= build/signoff/scd_strip/ir
CHECK_TOP_IR ?= build/signoff/scd/ir
CHECK_TECH_LEF ?= $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
CHECK_THREADS ?= 2

.PHONY: checks check-current check-current-strip check-current-top check-trunk check-handoff check-flat tap-currents
checks: check-current check-trunk check-handoff check-flat

# Judge the supply current density of both levels
check-current: check-current-strip check-current-top

check-current-strip:
	$(call current_density,strip,$(CHECK_STRIP_ODB),$(CHECK_STRIP_IR))

check-current-top:
	$(call current_density,top,$(CHECK_TOP_ODB),$(CHECK_TOP_IR),--partitions scd_strip)

# Write the level's supply shapes, then judge its current files
# At the top the strips' own supply pins carry the top's current too, so they are judged there.
current_density = mkdir -p $(CHECK_WORK)/current && \
	CHECK_ODB=$(2) SHAPES_FILE=$(CHECK_WORK)/current/$(1).shapes openroad -no_init -exit -threads 1 scripts/supply_shapes.tcl && \
	python3 scripts/current_density.py --level $(1) --lef $(CHECK_TECH_LEF) --shapes $(CHECK_WORK)/current/$(1).shapes --currents $(3) $(4)

# Print the current that each supply tap carries, from the top's current files
tap-currents:
	python3 scripts/tap_currents.py --config signoff/scd.layout.toml --currents $(CHECK_TOP_IR) --lef $(CHECK_TECH_LEF)

# Measure the clock-trunk widths on the routed top
check-trunk:
	TOP_ODB=$(CHECK_TOP_ODB) TECH_LEF=$(CHECK_TECH_LEF) \
		openroad -no_init -exit -threads 1 scripts/clock_trunk.tcl

# Count the hand-off depth between neighbouring strips
CHECK_STRIP_RTL ?= rtl/scd_strip.v
check-handoff:
	STRIP_ODB=$(CHECK_STRIP_ODB) TOP_ODB=$(CHECK_TOP_ODB) STRIP_RTL=$(CHECK_STRIP_RTL) \
		LIBERTY_FILES="$(wildcard $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib)" \
		openroad -no_init -exit -threads 1 scripts/handoff_depth.tcl

# Time the top with its four strips flat, one corner a session
# The netlists come from the sign-off runs, which write them from the final databases: the
# top of runs/top-route-01 had nets named like their delay cells, which the flow's 6_final.v
# keeps and the sign-off run's export renames.
CHECK_TOP_NETLIST ?= build/signoff/scd/layout/final.v
CHECK_STRIP_NETLIST ?= build/signoff/scd_strip/layout/final.v

# Read each corner's own extraction at both levels
# The final stages write one nominal SPEF, while sign-off scales the wires for each corner.
CHECK_TOP_PARASITICS ?= build/signoff/scd/parasitics
CHECK_STRIP_PARASITICS ?= build/signoff/scd_strip/parasitics
CHECK_STRIP_VIEWS ?= $(or $(TOP_STRIP_VIEWS),build/scd/strip_views)
CHECK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
CHECK_CELLS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell
CHECK_LIBS_slow = $(CHECK_CELLS)_slow_1p08V_125C.lib $(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_LIBS_fast = $(CHECK_CELLS)_fast_1p32V_m40C.lib $(CHECK_SRAM)_fast_1p32V_m55C.lib
CHECK_LIBS_typ = $(CHECK_CELLS)_typ_1p20V_25C.lib $(CHECK_SRAM)_typ_1p20V_25C.lib

check-flat:
	@rm -rf $(CHECK_WORK)/flat
	@mkdir -p $(CHECK_WORK)/flat
	$(foreach corner,slow fast typ,$(foreach view,flat top,-@$(call flat_session,$(view),$(corner))$(newline)))
	tclsh scripts/flat_timing_verdict.tcl $(CHECK_WORK)/flat

define newline


endef

# Run one sta session of a view and a corner
flat_session = VIEW=$(1) CORNER=$(2) RESULT_FILE=$(CHECK_WORK)/flat/$(1)-$(2).txt TOP_DESIGN=scd STRIP_DESIGN=scd_strip \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_PARASITICS)/$(CORNER_$(2)).spef TOP_SDC=constraints/scd.sdc \
	STRIP_NETLIST=$(CHECK_STRIP_NETLIST) STRIP_SPEF=$(CHECK_STRIP_PARASITICS)/$(CORNER_$(2)).spef STRIP_LIB=$(CHECK_STRIP_VIEWS)/scd_strip_$(2).lib \
	LIBERTY_FILES="$(CHECK_LIBS_$(2))" \
	sta -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_WORK)/flat/$(1)-$(2).log | grep '^== flat\|^FAIL\|^   '
