# Snow and cloud discriminator build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export PDK_ROOT
# Threads of each level's flow, pinned, since the router's results follow the count
NUM_CORES ?= 4
TOP_CORES ?= 8
PLATFORM = ihp-sg13g2
STAGE = flow/common/stage.sh

.PHONY: help
help:
	@echo "Strip partition (scd_strip), built under build/scd_strip:"
	@echo "  make strip-synth       synthesis (Yosys, hierarchical)"
	@echo "  make strip-floorplan   outline, scan flops, pins, banks, rows and power grid"
	@echo "  make strip-place       global placement, scan stitching, repair and legal placement"
	@echo "  make strip-cts         clock tree and timing repair"
	@echo "  make strip-route       global and detailed routing"
	@echo "  make strip-final       fill, final reports and GDS"
	@echo "  make strip-eco         closing ECO on the routed strip, judged on its extraction"
	@echo "  make strip-close       closing round on each corner's own extraction"
	@echo "  make strip-eco-final   fill, final reports and GDS of the closed strip"
	@echo "  make strip-views       per-corner SPEF, abstract and slow, typical and fast timing views for the top"
	@echo "  make strip-timing      worst paths at the slow corner on the placed strip"
	@echo "  make strip-early       signoff --early on the placed strip"
	@echo "  make strip-check       floorplan and scan targets on the placed strip"
	@echo "  make strip-picture     picture of the placed strip by unit (runs/scd_strip_place.png)"
	@echo "  make strip-final-picture  picture of the routed strip's layers (runs/scd_strip_final.png)"
	@echo "  make clean-strip       remove build/scd_strip"
	@echo "Every level:"
	@echo "  make test              the project's test, as CI runs it (scripts/test.sh)"
	@echo "  make release-benches   the benches of releases 1.0, 1.1 and 1.2, which CI leaves out"
	@echo "  make signoff           sign-off of every level"
	@echo "  make views             hand-off views of both levels under build/views"
	@echo "  make checks            the project's own checks on the final databases (also make tap-currents)"
	@echo "A stage runs again when the content of its inputs changes."
	@$(if $(TOP_HELP),echo "Top level (scd):"; $(TOP_HELP))
	@$(if $(GATESIM_HELP),$(GATESIM_HELP))
	@$(if $(ASYNC_SAMPLES_HELP),$(ASYNC_SAMPLES_HELP))
	@$(if $(REPAIR_TESTS_HELP),$(REPAIR_TESTS_HELP))
	@$(if $(ECO1_HELP),$(ECO1_HELP))
	@$(if $(ECO2_HELP),$(ECO2_HELP))
	@$(if $(ECO2_CHECKS_HELP),$(ECO2_CHECKS_HELP))
	@$(if $(ECO3_HELP),$(ECO3_HELP))
	@$(if $(L2_HELP),$(L2_HELP))

# Strip partition
STRIP_WORK = build/scd_strip
STRIP_RESULTS = $(STRIP_WORK)/results/$(PLATFORM)/scd_strip/base
STRIP_STAMPS = $(STRIP_WORK)/stamps
STRIP_DESIGN = designs/scd_strip.json
STRIP_RTL ?= $(if $(wildcard $(STRIP_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STRIP_DESIGN)))
STRIP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/scd_strip/config.mk \
	WORK_HOME=$(CURDIR)/$(STRIP_WORK) \
	STRIP_RTL="$(abspath $(STRIP_RTL))" \
	NUM_CORES=$(NUM_CORES)
STRIP_CONFIG = flow/scd_strip/config.mk constraints/scd_strip.sdc

.PHONY: strip-synth strip-floorplan strip-place strip-cts strip-route strip-final
strip-synth:
	$(if $(STRIP_RTL),,$(error no strip RTL: $(STRIP_DESIGN) names none))
	@$(STAGE) strip-synth $(STRIP_STAMPS)/synth $(STRIP_RESULTS)/1_synth.odb \
		"$(STRIP_RTL)" $(STRIP_RTL) $(STRIP_CONFIG) flow/scd_strip/synth.mk \
		-- sh -c '$(STRIP_FLOW) do-yosys-canonicalize do-yosys do-1_synth \
			&& flow/common/netlist_digest.sh $(STRIP_RESULTS)/1_2_yosys.v $(STRIP_STAMPS)/netlist'

# The floorplan follows the netlist's digest, not the RTL's, so that a simulation-only edit keeps it
strip-floorplan: strip-synth
	@$(STAGE) strip-floorplan $(STRIP_STAMPS)/floorplan $(STRIP_RESULTS)/2_floorplan.odb \
		"" $(STRIP_STAMPS)/netlist $(STRIP_CONFIG) flow/scd_strip/floorplan.mk \
		flow/common/tracks.tcl flow/common/fastroute.tcl flow/scd_strip/floorplan.tcl flow/scd_strip/plan.tcl \
		flow/scd_strip/pins.tcl flow/scd_strip/macros.tcl flow/scd_strip/regions.tcl flow/scd_strip/rows.tcl flow/scd_strip/pdn.tcl \
		-- $(STRIP_FLOW) do-floorplan

strip-place: strip-floorplan
	@$(STAGE) strip-place $(STRIP_STAMPS)/place $(STRIP_RESULTS)/3_place.odb \
		"" $(STRIP_STAMPS)/floorplan $(STRIP_CONFIG) flow/scd_strip/place.mk flow/scd_strip/scan_stitch.tcl flow/scd_strip/release_regions.tcl flow/scd_strip/pin_cells.tcl flow/scd_strip/repair_place.tcl flow/common/place_gate.tcl flow/common/connect_supplies.tcl \
		-- $(STRIP_FLOW) do-place

strip-cts: strip-place
	@$(STAGE) strip-cts $(STRIP_STAMPS)/cts $(STRIP_RESULTS)/4_cts.odb \
		"" $(STRIP_STAMPS)/place $(STRIP_CONFIG) flow/scd_strip/cts.mk flow/scd_strip/post_cts.tcl \
		-- $(STRIP_FLOW) do-cts

strip-route: strip-cts
	@$(STAGE) strip-route $(STRIP_STAMPS)/route $(STRIP_RESULTS)/5_route.odb \
		"" $(STRIP_STAMPS)/cts $(STRIP_CONFIG) flow/scd_strip/route.mk flow/scd_strip/fastroute.tcl \
		-- $(STRIP_FLOW) do-route

strip-final: strip-route
	@$(STAGE) strip-final $(STRIP_STAMPS)/final $(STRIP_RESULTS)/6_final.gds \
		"" $(STRIP_STAMPS)/route $(STRIP_CONFIG) \
		-- $(STRIP_FLOW) do-finish do-gds

# Strip closing ECO on the routed database, judged on the first final stage's extraction
# Its result is then closed on each corner's own extraction in a variant of its own, which
# the final stage, the views, the checks and the sign-off read.
STRIP_ROUTE_ECO_RESULTS = $(STRIP_WORK)/results/$(PLATFORM)/scd_strip/eco
STRIP_ECO_RESULTS = $(STRIP_WORK)/results/$(PLATFORM)/scd_strip/close
.PHONY: strip-eco strip-close strip-eco-final
strip-eco: strip-final
	@$(STAGE) strip-eco $(STRIP_STAMPS)/eco $(STRIP_ROUTE_ECO_RESULTS)/5_route.odb \
		"" $(STRIP_STAMPS)/final $(STRIP_CONFIG) flow/scd_strip/eco.tcl flow/scd_strip/extract.tcl \
		-- sh -c 'mkdir -p $(STRIP_ROUTE_ECO_RESULTS) \
			&& cp $(STRIP_RESULTS)/5_route.odb $(STRIP_RESULTS)/5_route.sdc $(STRIP_ROUTE_ECO_RESULTS)/ \
			&& $(STRIP_FLOW) FLOW_VARIANT=eco ECO_SPEF=$(CURDIR)/$(STRIP_RESULTS)/6_final.spef \
				run RUN_SCRIPT=$(CURDIR)/flow/scd_strip/eco.tcl RUN_LOG_NAME_STEM=5_4_eco'

strip-close: strip-eco
	@$(STAGE) strip-close $(STRIP_STAMPS)/close $(STRIP_ECO_RESULTS)/5_route.odb \
		"" $(STRIP_STAMPS)/eco $(STRIP_CONFIG) flow/scd_strip/close.tcl flow/scd_strip/extract_corners.tcl \
		-- sh -c 'mkdir -p $(STRIP_ECO_RESULTS) \
			&& cp $(STRIP_ROUTE_ECO_RESULTS)/5_route.odb $(STRIP_ROUTE_ECO_RESULTS)/5_route.sdc $(STRIP_ECO_RESULTS)/ \
			&& $(STRIP_FLOW) FLOW_VARIANT=close run RUN_SCRIPT=$(CURDIR)/flow/scd_strip/close.tcl RUN_LOG_NAME_STEM=5_5_close'

strip-eco-final: strip-close
	@$(STAGE) strip-eco-final $(STRIP_STAMPS)/eco-final $(STRIP_ECO_RESULTS)/6_final.gds \
		"" $(STRIP_STAMPS)/close $(STRIP_CONFIG) \
		-- $(STRIP_FLOW) FLOW_VARIANT=close do-finish do-gds

# Strip views for the top: abstract and a timing view per corner, each in a session of its own
# The slow view comes last, since the top takes these views once it exists.
# The kit also has 1.35 V and 1.65 V cell views, so each corner names its files.
CORNER_slow = slow_1p08V_125C
CORNER_typ = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
STRIP_VIEW_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(SRAM_CORNER_$(1)).lib
# Arguments: the corner, then optionally the results and work folders of another build (release 1.1)
# and the constraints' mode (func when left out)
STRIP_VIEW = cd $(FLOW_HOME) && VIEW_CORNER=$(1) VIEW_MODE=$(or $(4),func) VIEW_DIR=$(CURDIR)/$(or $(2),$(STRIP_ECO_RESULTS)) \
	STRIP_ODB=$(CURDIR)/$(or $(2),$(STRIP_ECO_RESULTS))/6_final.odb STRIP_SPEF=$(CURDIR)/$(or $(2),$(STRIP_ECO_RESULTS))/scd_strip_$(1).spef \
	STRIP_SDC=$(CURDIR)/constraints/scd_strip.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	VIEW_LIBS="$(call STRIP_VIEW_LIBS,$(1))" \
	openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/scd_strip/views.tcl \
	>$(CURDIR)/$(or $(3),$(STRIP_WORK))/logs/views_$(1).log 2>&1 \
	|| { tail -20 $(CURDIR)/$(or $(3),$(STRIP_WORK))/logs/views_$(1).log; exit 1; }

# Each view reads its own corner's wires, extracted once from the final strip
STRIP_EXTRACT = EXTRACT_ODB=$(or $(1),$(STRIP_ECO_RESULTS))/6_final.odb EXTRACT_DIR=$(or $(1),$(STRIP_ECO_RESULTS)) \
	openroad -no_init -threads 1 -exit flow/scd_strip/extract_corners.tcl \
	>$(or $(2),$(STRIP_WORK))/logs/extract_corners.log 2>&1 \
	|| { tail -20 $(or $(2),$(STRIP_WORK))/logs/extract_corners.log; exit 1; }

.PHONY: strip-views
strip-views: strip-eco-final
	@mkdir -p $(STRIP_WORK)/logs
	@$(STAGE) strip-views $(STRIP_STAMPS)/views $(STRIP_ECO_RESULTS)/scd_strip_slow.lib \
		"" $(STRIP_STAMPS)/eco-final constraints/scd_strip.sdc flow/scd_strip/extract_corners.tcl flow/scd_strip/views.tcl \
		-- sh -c '$(call STRIP_EXTRACT) && $(call STRIP_VIEW,fast) && $(call STRIP_VIEW,typ) && $(call STRIP_VIEW,slow)'

# Strip reports and checks
.PHONY: strip-timing strip-early strip-check strip-picture
strip-timing: strip-place
	$(STRIP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scd_strip/report_place.tcl RUN_LOG_NAME_STEM=3_6_timing

strip-early: strip-place
	signoff run signoff/scd_strip.toml --early $(STRIP_RESULTS)/3_place.odb

strip-check: strip-place
	STRIP_ODB=$(STRIP_RESULTS)/3_place.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

STRIP_PICTURE = runs/scd_strip_place.png
STRIP_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
strip-picture: strip-place
	@mkdir -p $(STRIP_WORK)/picture
	IN_ODB=$(STRIP_RESULTS)/3_place.odb OUT_DEF=$(STRIP_WORK)/picture/3_place.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(STRIP_WORK)/picture/3_place.def $(STRIP_PICTURE) \
		--units --split u_illum $(addprefix --lef ,$(STRIP_LEFS)) \
		--lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp

# Draw the routed strip's layers
STRIP_FINAL_PICTURE = runs/scd_strip_final.png
.PHONY: strip-final-picture
strip-final-picture: strip-eco-final
	@mkdir -p $(STRIP_WORK)/picture
	IN_ODB=$(STRIP_ECO_RESULTS)/6_final.odb OUT_DEF=$(STRIP_WORK)/picture/6_final.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(STRIP_WORK)/picture/6_final.def $(STRIP_FINAL_PICTURE) \
		$(addprefix --lef ,$(STRIP_LEFS)) --lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp

.PHONY: clean-strip
clean-strip:
	rm -rf $(STRIP_WORK)

# Top level targets
-include flow/scd/targets.mk

# Project checks beside sign-off
-include flow/common/checks.mk
-include flow/common/strict_antennas.mk
-include flow/common/async_samples.mk
-include flow/common/repair_tests.mk

# Gate-level simulations
-include flow/common/gatesim.mk

# Hand-off views
-include flow/common/views.mk

# Recipes shared by the ECO releases
-include flow/common/releases.mk

# Release 1.1, an ECO on the 1.0 layout
-include flow/eco1/eco1.mk
-include flow/eco1/top.mk
-include flow/eco1/checks.mk

# Release 1.2, a metal-only ECO on the 1.1 layout
-include flow/eco2/eco2.mk
-include flow/eco2/top.mk
-include flow/eco2/checks.mk

# Release 1.3, an RTL repair of the top on release 1.2
-include flow/eco3/eco3.mk

# Release 2.0, the two-lane derivative rebuilt from synthesis
-include flow/l2/l2.mk

# Project test
.PHONY: test
test:
	bash scripts/test.sh

# Benches of the released configurations, which CI no longer runs
# Run before each landing that touches rtl/, eco/ or tb/: the testbench and coverage of 1.0, the
# testbench of 1.1 and 1.2 at both levels, and 1.0's four-state and hand-off benches.
.PHONY: release-benches
release-benches: eco1-rtl eco2-rtl
	signoff run signoff/scd.toml --only lock,design,bench,coverage -j 3 --out build/signoff/scd.bench
	signoff run signoff/scd_strip.toml --only lock,design,bench -j 3 --out build/signoff/scd_strip.bench
	for config in scd_eco1 scd_strip_eco1 scd_eco2 scd_strip_eco2; do \
		signoff run signoff/$$config.toml --only lock,design,bench -j 3 --out build/signoff/$$config.bench || exit 1; \
	done
	bash scripts/xcheck.sh
	bash scripts/handoff_delay.sh

# Sign-off of every level
.PHONY: signoff
# The top is made in a second pass, which reads the strip's routed views once they exist; the
# views target makes both passes, then writes the hand-off views that each level's sign-off holds
# equal to the committed ones ([[rebuilt]]).
# SIGNOFF_FLAGS passes options to both runs, for example SIGNOFF_FLAGS=--record to record them.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) views
	signoff run signoff/scd_strip.toml $(SIGNOFF_FLAGS)
	$(if $(TOP_FINAL),signoff run signoff/scd.toml $(SIGNOFF_FLAGS))
