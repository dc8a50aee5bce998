# Release 2.0 strip: the two-lane strip rebuilt from synthesis with the 1.0 stage scripts
# Each stage runs the strip's own flow in the 2.0 work folder on the patched RTL. Where 2.0
# differs from 1.0, the flow's hooks point to the scripts of flow/l2, which call the 1.0
# scripts and add the 2.0 steps: the pins at their 1.0 places, the spare clusters and the
# input pin diodes.

L2_STRIP_WORK = $(L2_WORK)/scd_strip
L2_STRIP_BASE = $(L2_STRIP_WORK)/results/$(PLATFORM)/scd_strip/base
L2_STRIP_STAMPS = $(L2_WORK)/stamps/strip
L2_LANES_FILE = $(L2_WORK)/rtl/scd_lanes.vh
L2_STRIP_RTL = $(patsubst rtl/%,$(L2_WORK)/rtl/%,$(STRIP_RTL))
# The later assignments on the flow's command line win over those in STRIP_FLOW and the
# strip's configuration. The hooks are the stages' settings, hashed with their inputs, so that
# an edit elsewhere in this file keeps the stages.
L2_STRIP_HOOKS = VERILOG_INCLUDE_DIRS=$(abspath $(L2_WORK)/rtl) \
	PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/flow/l2/strip_spares.tcl \
	PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/l2/strip_pins.tcl \
	POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/l2/strip_release.tcl
# The clock tree's and the routing's hooks, settings of those stages alone, pad the scan hops'
# hold and hold other nets' Metal2 off the spare outputs during the detailed route.
L2_STRIP_CTS_HOOKS = POST_CTS_TCL=$(CURDIR)/flow/l2/strip_post_cts.tcl
L2_STRIP_ROUTE_HOOKS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/l2/strip_grt.tcl \
	PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/l2/drt_hold.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/l2/drt_release.tcl
L2_STRIP_FLOW = $(STRIP_FLOW) WORK_HOME=$(CURDIR)/$(L2_STRIP_WORK) \
	STRIP_RTL="$(abspath $(L2_STRIP_RTL))" $(L2_STRIP_HOOKS) $(L2_STRIP_CTS_HOOKS) $(L2_STRIP_ROUTE_HOOKS)
L2_STRIP_CONFIG = $(STRIP_CONFIG)

# Synthesis, stopped when the netlist's hand-off ports are not 16 x LANES and LANES bits wide
.PHONY: l2-strip-synth l2-strip-floorplan l2-strip-place
l2-strip-synth: l2-rtl
	@$(STAGE) l2-strip-synth $(L2_STRIP_STAMPS)/synth $(L2_STRIP_BASE)/1_synth.odb \
		"$(L2_STRIP_RTL) $(L2_STRIP_HOOKS)" $(L2_STRIP_RTL) $(L2_LANES_FILE) $(L2_STRIP_CONFIG) flow/scd_strip/synth.mk scripts/handoff_width.sh \
		-- sh -c '$(L2_STRIP_FLOW) do-yosys-canonicalize do-yosys \
			&& scripts/handoff_width.sh $(L2_STRIP_BASE)/1_2_yosys.v $(L2_LANES_FILE) \
			&& $(L2_STRIP_FLOW) do-1_synth \
			&& flow/common/netlist_digest.sh $(L2_STRIP_BASE)/1_2_yosys.v $(L2_STRIP_STAMPS)/netlist'

l2-strip-floorplan: l2-strip-synth
	@$(STAGE) l2-strip-floorplan $(L2_STRIP_STAMPS)/floorplan $(L2_STRIP_BASE)/2_floorplan.odb \
		"$(L2_STRIP_HOOKS)" $(L2_STRIP_STAMPS)/netlist $(L2_STRIP_CONFIG) flow/scd_strip/floorplan.mk \
		flow/common/tracks.tcl flow/common/fastroute.tcl flow/scd_strip/floorplan.tcl flow/scd_strip/plan.tcl \
		flow/scd_strip/pins.tcl flow/scd_strip/macros.tcl flow/scd_strip/regions.tcl flow/scd_strip/rows.tcl flow/scd_strip/pdn.tcl \
		-- $(L2_STRIP_FLOW) do-floorplan

l2-strip-place: l2-strip-floorplan
	@$(STAGE) l2-strip-place $(L2_STRIP_STAMPS)/place $(L2_STRIP_BASE)/3_place.odb \
		"$(L2_STRIP_HOOKS)" $(L2_STRIP_STAMPS)/floorplan $(L2_STRIP_CONFIG) flow/scd_strip/place.mk flow/scd_strip/scan_stitch.tcl \
		flow/scd_strip/release_regions.tcl flow/scd_strip/pin_cells.tcl flow/scd_strip/repair_place.tcl \
		flow/common/place_gate.tcl flow/common/connect_supplies.tcl flow/common/eco_cells.tcl flow/scd_strip/spares.tcl \
		flow/l2/strip_spares.tcl flow/l2/strip_pins.tcl flow/l2/strip_release.tcl views/scd_strip.lef \
		-- $(L2_STRIP_FLOW) do-place

.PHONY: l2-strip-cts l2-strip-route l2-strip-final l2-strip-eco l2-strip-close l2-strip-fix l2-strip-eco-final l2-strip-views
l2-strip-cts: l2-strip-place
	@$(STAGE) l2-strip-cts $(L2_STRIP_STAMPS)/cts $(L2_STRIP_BASE)/4_cts.odb \
		"$(L2_STRIP_HOOKS) $(L2_STRIP_CTS_HOOKS)" $(L2_STRIP_STAMPS)/place $(L2_STRIP_CONFIG) flow/scd_strip/cts.mk flow/scd_strip/post_cts.tcl \
		flow/l2/strip_post_cts.tcl flow/l2/scan_hold.tcl \
		-- $(L2_STRIP_FLOW) do-cts

# The route is mostly its detailed route and the antenna rounds' routes, which scale with
# threads, so it runs at the closing stages' thread count, part of its settings.
l2-strip-route: l2-strip-cts
	@$(STAGE) l2-strip-route $(L2_STRIP_STAMPS)/route $(L2_STRIP_BASE)/5_route.odb \
		"$(L2_STRIP_HOOKS) $(L2_STRIP_ROUTE_HOOKS) NUM_CORES=$(L2_STRIP_CLOSE_CORES)" $(L2_STRIP_STAMPS)/cts $(L2_STRIP_CONFIG) flow/scd_strip/route.mk flow/scd_strip/fastroute.tcl \
		flow/l2/strip_grt.tcl flow/l2/scan_hold.tcl flow/l2/scan_repair.tcl \
		flow/l2/spare_pins.tcl flow/l2/drt_hold.tcl flow/l2/drt_release.tcl \
		-- $(L2_STRIP_FLOW) NUM_CORES=$(L2_STRIP_CLOSE_CORES) do-route

l2-strip-final: l2-strip-route
	@$(STAGE) l2-strip-final $(L2_STRIP_STAMPS)/final $(L2_STRIP_BASE)/6_final.gds \
		"$(L2_STRIP_HOOKS)" $(L2_STRIP_STAMPS)/route $(L2_STRIP_CONFIG) \
		-- $(L2_STRIP_FLOW) do-finish do-gds

# Closing ECO on the routed strip, then a closing round on each corner's own extraction, as 1.0,
# each with the scan hops padded after its hold repairs (flow/l2/scan_hold.tcl)
L2_STRIP_ROUTE_ECO_RESULTS = $(L2_STRIP_WORK)/results/$(PLATFORM)/scd_strip/eco
# The ECO and the closing round are mostly detailed routing, which scales with threads, so
# they run at a thread count of their own, part of their settings (a route repeats exactly at
# a fixed count).
L2_STRIP_CLOSE_CORES = 8
L2_STRIP_ECO_RESULTS = $(L2_STRIP_WORK)/results/$(PLATFORM)/scd_strip/close
l2-strip-eco: l2-strip-final
	@$(STAGE) l2-strip-eco $(L2_STRIP_STAMPS)/eco $(L2_STRIP_ROUTE_ECO_RESULTS)/5_route.odb \
		"$(L2_STRIP_HOOKS) NUM_CORES=$(L2_STRIP_CLOSE_CORES)" $(L2_STRIP_STAMPS)/final $(L2_STRIP_CONFIG) flow/scd_strip/eco.tcl flow/scd_strip/extract.tcl \
		flow/l2/strip_eco.tcl flow/l2/scan_hold.tcl flow/l2/scan_repair.tcl flow/l2/spare_pins.tcl \
		-- sh -c 'mkdir -p $(L2_STRIP_ROUTE_ECO_RESULTS) \
			&& cp $(L2_STRIP_BASE)/5_route.odb $(L2_STRIP_BASE)/5_route.sdc $(L2_STRIP_ROUTE_ECO_RESULTS)/ \
			&& $(L2_STRIP_FLOW) NUM_CORES=$(L2_STRIP_CLOSE_CORES) FLOW_VARIANT=eco ECO_SPEF=$(CURDIR)/$(L2_STRIP_BASE)/6_final.spef \
				run RUN_SCRIPT=$(CURDIR)/flow/l2/strip_eco.tcl RUN_LOG_NAME_STEM=5_4_eco'

# The round's result is kept as 5_5_close_out.odb, which the last fixes read.
l2-strip-close: l2-strip-eco
	@$(STAGE) l2-strip-close $(L2_STRIP_STAMPS)/close $(L2_STRIP_ECO_RESULTS)/5_5_close_out.odb \
		"$(L2_STRIP_HOOKS) NUM_CORES=$(L2_STRIP_CLOSE_CORES)" $(L2_STRIP_STAMPS)/eco $(L2_STRIP_CONFIG) flow/scd_strip/close.tcl flow/scd_strip/extract_corners.tcl \
		flow/l2/strip_close.tcl flow/l2/scan_hold.tcl flow/l2/scan_repair.tcl flow/l2/spare_pins.tcl \
		-- sh -c 'mkdir -p $(L2_STRIP_ECO_RESULTS) \
			&& cp $(L2_STRIP_ROUTE_ECO_RESULTS)/5_route.odb $(L2_STRIP_ROUTE_ECO_RESULTS)/5_route.sdc $(L2_STRIP_ECO_RESULTS)/ \
			&& $(L2_STRIP_FLOW) NUM_CORES=$(L2_STRIP_CLOSE_CORES) FLOW_VARIANT=close run RUN_SCRIPT=$(CURDIR)/flow/l2/strip_close.tcl RUN_LOG_NAME_STEM=5_5_close \
			&& cp $(L2_STRIP_ECO_RESULTS)/5_route.odb $(L2_STRIP_ECO_RESULTS)/5_5_close_out.odb'

# Last fixes on the closed route (flow/l2/strip_fix.tcl): output ports that miss their budget
# behind a buffer chain with other loads get the chain's last buffer fed from its source.
l2-strip-fix: l2-strip-close
	@$(STAGE) l2-strip-fix $(L2_STRIP_STAMPS)/fix $(L2_STRIP_ECO_RESULTS)/5_route.odb \
		"$(L2_STRIP_HOOKS) NUM_CORES=$(L2_STRIP_CLOSE_CORES)" $(L2_STRIP_STAMPS)/close $(L2_STRIP_CONFIG) flow/l2/strip_fix.tcl \
		flow/l2/spare_pins.tcl flow/scd_strip/extract_corners.tcl \
		-- $(L2_STRIP_FLOW) NUM_CORES=$(L2_STRIP_CLOSE_CORES) FLOW_VARIANT=close run RUN_SCRIPT=$(CURDIR)/flow/l2/strip_fix.tcl RUN_LOG_NAME_STEM=5_6_fix

l2-strip-eco-final: l2-strip-fix
	@$(STAGE) l2-strip-eco-final $(L2_STRIP_STAMPS)/eco-final $(L2_STRIP_ECO_RESULTS)/6_final.gds \
		"$(L2_STRIP_HOOKS)" $(L2_STRIP_STAMPS)/fix $(L2_STRIP_CONFIG) \
		-- $(L2_STRIP_FLOW) FLOW_VARIANT=close do-finish do-gds

# Abstract and timing views of the 2.0 strip, each corner in a session of its own
# The views are written in shift, so that the top times scan_en into the strips.
l2-strip-views: l2-strip-eco-final
	@mkdir -p $(L2_STRIP_WORK)/logs
	@$(STAGE) l2-strip-views $(L2_STRIP_STAMPS)/views $(L2_STRIP_ECO_RESULTS)/scd_strip_slow.lib \
		"$(L2_STRIP_HOOKS) VIEW_MODE=shift" $(L2_STRIP_STAMPS)/eco-final constraints/scd_strip.sdc flow/scd_strip/extract_corners.tcl flow/scd_strip/views.tcl \
		-- sh -c '$(call STRIP_EXTRACT,$(L2_STRIP_ECO_RESULTS),$(L2_STRIP_WORK)) \
			&& $(call STRIP_VIEW,fast,$(L2_STRIP_ECO_RESULTS),$(L2_STRIP_WORK),shift) \
			&& $(call STRIP_VIEW,typ,$(L2_STRIP_ECO_RESULTS),$(L2_STRIP_WORK),shift) \
			&& $(call STRIP_VIEW,slow,$(L2_STRIP_ECO_RESULTS),$(L2_STRIP_WORK),shift)'

# Strip reports on the placed 2.0 strip
.PHONY: l2-strip-timing l2-strip-early l2-strip-check
l2-strip-timing: l2-strip-place
	$(L2_STRIP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scd_strip/report_place.tcl RUN_LOG_NAME_STEM=3_6_timing

l2-strip-early: l2-strip-place
	signoff run signoff/scd_strip_l2.toml --early $(L2_STRIP_BASE)/3_place.odb --out build/signoff/scd_strip_l2.early

l2-strip-check: l2-strip-place
	STRIP_ODB=$(L2_STRIP_BASE)/3_place.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl
