# Top level (scd) targets, included by the root Makefile

TOP_WORK = build/scd
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/scd/base
# The closing ECO and the final stage work in a variant of their own
TOP_ECO_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/scd/eco
TOP_STAMPS = $(TOP_WORK)/stamps
# The strip is read from its Liberty view as a black box, so its own top file stays out;
# modules that only the strip uses are never elaborated.
TOP_RTL ?= $(sort $(filter-out rtl/scd_strip.v,$(wildcard rtl/*.v)))
TOP_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Strip views
# The strip's own abstract and timing views serve when it has written them; otherwise the top
# writes them from the placed strip, one session a corner.
TOP_STRIP_VIEWS ?= $(if $(wildcard $(STRIP_ECO_RESULTS)/scd_strip_slow.lib),$(STRIP_ECO_RESULTS),$(TOP_WORK)/strip_views)
TOP_STRIP_FILES = $(TOP_STRIP_VIEWS)/scd_strip.lef $(TOP_STRIP_VIEWS)/scd_strip_slow.lib \
	$(TOP_STRIP_VIEWS)/scd_strip_typ.lib $(TOP_STRIP_VIEWS)/scd_strip_fast.lib
TOP_STRIP_GDS ?= $(wildcard $(STRIP_ECO_RESULTS)/6_final.gds)

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/scd/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_WORK) \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	STRIP_VIEWS=$(abspath $(TOP_STRIP_VIEWS)) \
	STRIP_GDS="$(abspath $(TOP_STRIP_GDS))" \
	NUM_CORES=$(TOP_CORES)
TOP_CONFIG = flow/scd/config.mk constraints/scd.sdc $(TOP_STRIP_FILES)

TOP_HELP = echo "  make top-strip-views    strip abstract and timing views from the strip's clock tree or placement"; \
	echo "  make top-synth         synthesis (Yosys, hierarchical; strips and SRAMs as macros)"; \
	echo "  make top-floorplan     outline, scan flops, pins, strips and sun tables, rows and power grid"; \
	echo "  make top-place         global placement, scan stitching, repair and legal placement"; \
	echo "  make top-cts           clock trunk, trees, branch balance and timing repair"; \
	echo "  make top-grt           antenna diodes, global route, repair and antenna repair"; \
	echo "  make top-route         detailed route and fill"; \
	echo "  make top-eco           closing ECO on the routed top, judged on its extraction"; \
	echo "  make top-eco-fix       the nets that a stopped ECO route left in violation, routed again alone"; \
	echo "  make top-antennas      diodes on the nets that still break the antenna rule, routed again alone"; \
	echo "  make top-close         closing round: strong drivers on the nets over the slew target, routed again alone"; \
	echo "  make top-final         final reports and GDS of the ECO'd top with the strip and sun-table GDS merged"; \
	echo "  make top-timing        worst paths at the slow corner on the placed top"; \
	echo "  make top-check         floorplan targets on the placed top"; \
	echo "  make top-early         signoff --early on the placed top"; \
	echo "  make top-picture       picture of the placed top by unit (runs/scd_place.png)"; \
	echo "  make top-final-picture picture of the routed top's layers (runs/scd_final.png)"; \
	echo "  make clean-top         remove build/scd"
TOP_FINAL = top-final

# Strip views from the strip's clock tree database, or from its placement before the tree exists
# The built tree gives the clock pin's real load and insertion delay, which the top's trunk
# and balance depend on.
TOP_STRIP_SOURCE = $(firstword $(wildcard $(STRIP_RESULTS)/4_cts.odb) $(STRIP_RESULTS)/3_place.odb)
$(TOP_WORK)/strip_views/scd_strip.lef: $(TOP_WORK)/strip_views/scd_strip_slow.lib
$(TOP_WORK)/strip_views/scd_strip_%.lib: $(TOP_STRIP_SOURCE) constraints/scd_strip.sdc flow/scd_strip/views.tcl
	mkdir -p $(TOP_WORK)/strip_views
	cd $(FLOW_HOME) && VIEW_CORNER=$* VIEW_DIR=$(CURDIR)/$(TOP_WORK)/strip_views \
		STRIP_ODB=$(CURDIR)/$< STRIP_SDC=$(CURDIR)/constraints/scd_strip.sdc \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
		VIEW_LIBS="$(call STRIP_VIEW_LIBS,$*)" \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/scd_strip/views.tcl \
		>$(CURDIR)/$(TOP_WORK)/strip_views/scd_strip_$*.log 2>&1 \
		|| { tail -20 $(CURDIR)/$(TOP_WORK)/strip_views/scd_strip_$*.log; exit 1; }
	@echo "== top-strip-views: wrote $@"

.PHONY: top-strip-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-fix top-antennas top-close top-final
top-strip-views: $(TOP_STRIP_FILES)

top-synth: $(TOP_STRIP_FILES)
	@$(STAGE) top-synth $(TOP_STAMPS)/synth $(TOP_RESULTS)/1_synth.odb \
		"$(TOP_RTL) $(TOP_STRIP_VIEWS)" $(TOP_RTL) $(TOP_CONFIG) flow/scd/synth.mk \
		-- sh -c '$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth \
			&& flow/common/netlist_digest.sh $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/netlist'

# The floorplan follows the netlist's digest, as the strip's does
top-floorplan: top-synth
	@$(STAGE) top-floorplan $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/2_floorplan.odb \
		"" $(TOP_STAMPS)/netlist $(TOP_CONFIG) flow/scd/floorplan.mk \
		flow/common/tracks.tcl flow/common/fastroute.tcl flow/scd/plan.tcl flow/scd/pins.tcl \
		flow/scd/macros.tcl flow/scd/rows.tcl flow/scd/pdn.tcl flow/scd/pdn_pins.tcl flow/scd/scan_flops.tcl \
		-- $(TOP_FLOW) do-floorplan

top-place: top-floorplan
	@$(STAGE) top-place $(TOP_STAMPS)/place $(TOP_RESULTS)/3_place.odb \
		"" $(TOP_STAMPS)/floorplan $(TOP_CONFIG) flow/scd/place.mk flow/scd/pre_place.tcl flow/scd/global_place.tcl flow/scd/port_registers.tcl \
		flow/scd/scan_stitch.tcl flow/scd/repair_place.tcl \
		-- $(TOP_FLOW) do-place

top-cts: top-place
	@$(STAGE) top-cts $(TOP_STAMPS)/cts $(TOP_RESULTS)/4_cts.odb \
		"" $(TOP_STAMPS)/place $(TOP_CONFIG) flow/scd/cts.mk flow/scd/plan.tcl flow/scd/clock_trunk.tcl \
		flow/scd/clock_balance.tcl flow/scd/post_cts.tcl \
		-- $(TOP_FLOW) do-cts

# A release may give the global route inputs of its own (TOP_GRT_INPUTS, files under the
# project), which only this stage and those after it read.
TOP_GRT_INPUTS ?=
top-grt: top-cts
	@$(STAGE) top-grt $(TOP_STAMPS)/grt $(TOP_RESULTS)/5_1_grt.odb \
		"" $(TOP_STAMPS)/cts $(TOP_CONFIG) flow/scd/route.mk flow/scd/fastroute.tcl \
		flow/scd/plan.tcl flow/scd/antenna_diodes.tcl flow/scd/repair_antennas.tcl $(TOP_GRT_INPUTS) \
		-- $(TOP_FLOW) do-5_1_grt

# The flow's antenna repair after detailed routing is left out: its reroute of the top
# stalled for over 40 minutes at 27 violations, where the route without it ends clean.
top-route: top-grt
	@$(STAGE) top-route $(TOP_STAMPS)/route $(TOP_RESULTS)/5_route.odb \
		"" $(TOP_STAMPS)/grt $(TOP_CONFIG) flow/scd/route.mk \
		-- $(TOP_FLOW) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Closing ECO on the routed top: repairs judged on its own extraction, then a fresh route
# The extraction runs in a session of its own, the repairs write a placed database, and the
# flow's global and detailed routes run again on it in a variant of their own. The strip
# boundary's diodes are in place already, so the global route's first hook is left out, and the
# antenna repair after it runs with a ratio margin of 40 (flow/scd/eco_antennas.tcl); on
# runs/top-eco-06 that margin was measured not to reach the cumulative-area rule, so it
# repairs only the nets over the rule itself. The routed database is kept as
# 5_2_route_eco.odb for the antenna stage.
# A release may give the ECO's route of the whole top its own global-route layer settings
# (TOP_ECO_FASTROUTE_TCL, a file under the project, sourced before that global route); the 1.0
# top's ECO keeps those that its floorplan stored, as the flow reads FASTROUTE_TCL only there.
# A release may also spread the corner buffers of the crossing nets over a grid in the north
# band (LEAD_SPREAD, "columns pitch_x pitch_y" in um, flow/scd/lead_crossings.tcl).
TOP_ECO_FASTROUTE_TCL ?=
LEAD_SPREAD ?=
# A release whose top reads strip views in shift holds scan_en at 0 in the ECO's setup repair
# (ECO_SCAN_EN_CASE = 1, flow/scd/eco.tcl).
ECO_SCAN_EN_CASE ?=
# A release may stop the ECO's detailed route after a given number of iterations
# (TOP_ECO_DRT_END_ITER), so that the stage writes its database within a working session
# with the violations left; the next stage (top-eco-fix) routes on from it.
TOP_ECO_DRT_END_ITER ?=
top-eco: top-route
	@$(STAGE) top-eco $(TOP_STAMPS)/eco $(TOP_ECO_RESULTS)/5_2_route_eco.odb \
		"$(if $(LEAD_SPREAD),LEAD_SPREAD=$(LEAD_SPREAD))$(if $(ECO_SCAN_EN_CASE), ECO_SCAN_EN_CASE=$(ECO_SCAN_EN_CASE))$(if $(TOP_ECO_DRT_END_ITER), DRT_END_ITER=$(TOP_ECO_DRT_END_ITER))" $(TOP_STAMPS)/route $(TOP_CONFIG) flow/scd/route.mk flow/scd/fastroute.tcl flow/scd/eco_antennas.tcl \
		flow/scd/extract.tcl flow/scd/eco.tcl flow/scd/clock_balance.tcl flow/scd/plan.tcl flow/scd/lead_crossings.tcl \
		$(TOP_ECO_FASTROUTE_TCL) \
		-- sh -c 'mkdir -p $(TOP_ECO_RESULTS) \
			&& cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/ \
			&& $(TOP_FLOW) FLOW_VARIANT=eco EXTRACT_STEM=5_4_eco_before \
				run RUN_SCRIPT=$(CURDIR)/flow/scd/extract.tcl RUN_LOG_NAME_STEM=5_3_extract \
			&& $(TOP_FLOW) FLOW_VARIANT=eco LEAD_SPREAD="$(LEAD_SPREAD)" ECO_SCAN_EN_CASE="$(ECO_SCAN_EN_CASE)" run RUN_SCRIPT=$(CURDIR)/flow/scd/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
			&& $(TOP_FLOW) FLOW_VARIANT=eco \
				PRE_GLOBAL_ROUTE_TCL=$(if $(TOP_ECO_FASTROUTE_TCL),$(CURDIR)/$(TOP_ECO_FASTROUTE_TCL)) \
				SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scd/eco_antennas.tcl \
				$(if $(TOP_ECO_DRT_END_ITER),DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_DRT_END_ITER)) \
				do-5_1_grt do-5_2_route \
			&& cp $(TOP_ECO_RESULTS)/5_2_route.odb $(TOP_ECO_RESULTS)/5_2_route_eco.odb'

# Route on from a stopped ECO route (flow/scd/route_fix.tcl)
# The nets that the ECO route's last report names are routed again alone on its database; a
# route that ended with no violation passes through unchanged. 5_2_route_fixed.odb is the
# antenna stage's input. Its first try on the 1.3 top stopped on DRT-1231 at a sun table's
# clock pin, as the antenna stage's have (runs/top-eco3-03), so it takes the same retry; when
# the tries run out, the stage fails.
top-eco-fix: top-eco
	@$(STAGE) top-eco-fix $(TOP_STAMPS)/eco-fix $(TOP_ECO_RESULTS)/5_2_route_fixed.odb \
		"" $(TOP_STAMPS)/eco $(TOP_CONFIG) flow/scd/route_fix.tcl flow/scd/route_procs.tcl flow/scd/drt_retry.sh \
		-- flow/scd/drt_retry.sh $(TOP_ECO_LOGS)/5_2_route_fix.log $(TOP_DRT_TRIES) -- \
			$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scd/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix

# The nets that still break the antenna rule after the ECO's detailed route get diodes and are
# routed again alone, in a session of its own on the routed database
# (flow/scd/route_antennas.tcl, in place of the flow's own repair), then the rows are filled.
# A stage of its own, so that a change to the repair does not route the whole top again.
# The router's incremental route has stopped on the top with a pin left without access
# (DRT-1231, runs/top-eco-05 to top-eco-08), on nets that the repair had not touched; the
# stage then runs again with the named pin's net cleared too (flow/scd/drt_retry.sh, each try
# starting from the ECO's route), up to TOP_DRT_TRIES tries. When the tries run out, the stage
# keeps the ECO's route unrepaired and says so, and the sign-off's antenna check then judges
# that route; any other failure of the repair stops the stage.
TOP_ECO_LOGS = $(TOP_WORK)/logs/$(PLATFORM)/scd/eco
TOP_DRT_TRIES = 6
top-antennas: top-eco-fix
	@$(STAGE) top-antennas $(TOP_STAMPS)/antennas $(TOP_ECO_RESULTS)/5_2_route.odb \
		"" $(TOP_STAMPS)/eco-fix $(TOP_CONFIG) flow/scd/route_antennas.tcl flow/scd/route_procs.tcl flow/scd/drt_retry.sh \
		-- sh -c 'flow/scd/drt_retry.sh $(TOP_ECO_LOGS)/5_2_route_antennas.log $(TOP_DRT_TRIES) -- \
				$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scd/route_antennas.tcl RUN_LOG_NAME_STEM=5_2_route_antennas; \
			rc=$$?; \
			if [ $$rc -eq 3 ]; then \
				echo "top-antennas: THE ANTENNA REPAIR STOPPED on DRT-1231; the ECO route is kept unrepaired" >&2; \
				cp $(TOP_ECO_RESULTS)/5_2_route_fixed.odb $(TOP_ECO_RESULTS)/5_2_route.odb; \
			elif [ $$rc -ne 0 ]; then exit 1; fi'

# Closing round on the routed top's own extraction (flow/scd/close.tcl)
# The antenna stage's route is filled and extracted in sessions of their own, and the round
# gives a strong driver to each net whose slew at the slow corner exceeds its target, routes
# the changed nets alone (with the antenna stage's retry on DRT-1231), repairs their antennas,
# fills the rows and writes 5_route.odb. When the tries run out, the filled route of the
# antenna stage stands unclosed, and the stage says so. A release may also repair setup and
# hold there (TOP_CLOSE_TIMING = 1).
TOP_CLOSE_TIMING ?=
top-close: top-antennas
	@$(STAGE) top-close $(TOP_STAMPS)/close $(TOP_ECO_RESULTS)/5_route.odb \
		"$(if $(TOP_CLOSE_TIMING),CLOSE_TIMING=$(TOP_CLOSE_TIMING))" $(TOP_STAMPS)/antennas $(TOP_CONFIG) flow/scd/close.tcl flow/scd/extract.tcl flow/scd/route_procs.tcl flow/scd/drt_retry.sh \
		-- sh -c '$(TOP_FLOW) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc \
			&& $(TOP_FLOW) FLOW_VARIANT=eco EXTRACT_STEM=5_5_close_before \
				run RUN_SCRIPT=$(CURDIR)/flow/scd/extract.tcl RUN_LOG_NAME_STEM=5_5_close_extract \
			&& cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_5_close_in.odb \
			&& cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_5_close_in.sdc \
			&& flow/scd/drt_retry.sh $(TOP_ECO_LOGS)/5_5_close.log $(TOP_DRT_TRIES) -- \
				$(TOP_FLOW) FLOW_VARIANT=eco CLOSE_TIMING="$(TOP_CLOSE_TIMING)" run RUN_SCRIPT=$(CURDIR)/flow/scd/close.tcl RUN_LOG_NAME_STEM=5_5_close; \
			rc=$$?; \
			if [ $$rc -eq 3 ]; then \
				echo "top-close: THE CLOSING ROUTE STOPPED on DRT-1231; the antenna stage route stands unclosed" >&2; \
				cp $(TOP_ECO_RESULTS)/5_5_close_in.odb $(TOP_ECO_RESULTS)/5_route.odb; \
				cp $(TOP_ECO_RESULTS)/5_5_close_in.sdc $(TOP_ECO_RESULTS)/5_route.sdc; \
			elif [ $$rc -ne 0 ]; then exit 1; fi'

# The GDS merges the strip's own GDS, so the stage stops before streaming when there is none,
# and it stops at once when the top was built on the placed strip's stand-in views
top-final: top-close
	@$(STAGE) top-final $(TOP_STAMPS)/final $(TOP_ECO_RESULTS)/6_final.gds \
		"$(TOP_STRIP_GDS)" $(TOP_STAMPS)/close $(TOP_CONFIG) $(TOP_STRIP_GDS) \
		-- sh -c 'if [ "$(TOP_STRIP_VIEWS)" != "$(STRIP_ECO_RESULTS)" ]; then \
			echo "top-final: the top was built on the stand-in views of the placed strip; run make strip-views, then the top" >&2; exit 1; \
		fi && $(TOP_FLOW) FLOW_VARIANT=eco do-finish && \
		if [ -z "$(TOP_STRIP_GDS)" ]; then \
			echo "top-final: no strip GDS ($(STRIP_ECO_RESULTS)/6_final.gds); run make strip-eco-final first" >&2; exit 1; \
		fi && $(TOP_FLOW) FLOW_VARIANT=eco do-gds'

# Top reports, checks and picture
.PHONY: top-timing top-check top-early top-picture
top-timing: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scd/report_place.tcl RUN_LOG_NAME_STEM=3_6_timing

top-check: top-place
	TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_top_floorplan.tcl

top-early: top-place
	signoff run signoff/scd.toml --early $(TOP_RESULTS)/3_place.odb

# Draw the placed top with each unit in its own colour; strips and sun tables are grey
TOP_PICTURE = runs/scd_place.png
TOP_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(TOP_SRAM_LEF) $(TOP_STRIP_VIEWS)/scd_strip.lef
top-picture: top-place
	@mkdir -p $(TOP_WORK)/picture
	IN_ODB=$(TOP_RESULTS)/3_place.odb OUT_DEF=$(TOP_WORK)/picture/3_place.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_WORK)/picture/3_place.def $(TOP_PICTURE) \
		--units --width 1600 $(addprefix --lef ,$(abspath $(TOP_LEFS))) \
		--lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp

# Draw the routed top's layers
TOP_FINAL_PICTURE = runs/scd_final.png
.PHONY: top-final-picture
top-final-picture: top-final
	@mkdir -p $(TOP_WORK)/picture
	IN_ODB=$(TOP_ECO_RESULTS)/6_final.odb OUT_DEF=$(TOP_WORK)/picture/6_final.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_WORK)/picture/6_final.def $(TOP_FINAL_PICTURE) \
		--width 1600 $(addprefix --lef ,$(abspath $(TOP_LEFS))) \
		--lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS)
