# Release 1.1 (eco1): the saturation class as an ECO on the 1.0 layout

# Patched copy of the RTL, model and testbench
# The 1.0 sources stay as they are; every patch in eco/eco1 is applied, in name order, to a
# copy under build/eco1, which the 1.1 synthesis, sign-off configurations and benches read.
ECO1_WORK = build/eco1
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-rtl
eco1-rtl:
	@$(call RELEASE_RTL,$(ECO1_WORK),$(ECO1_PATCHES),eco1-rtl)

# Synthesis of the patched strip with the strip's own settings
# The ECO's equivalence is proved against this netlist.
ECO1_STRIP_WORK = $(ECO1_WORK)/scd_strip
ECO1_SYNTH_RESULTS = $(ECO1_STRIP_WORK)/results/$(PLATFORM)/scd_strip/base
ECO1_STRIP_RTL = $(patsubst rtl/%,$(ECO1_WORK)/rtl/%,$(STRIP_RTL))
ECO1_STAMPS = $(ECO1_WORK)/stamps
# The strip's flow, in the 1.1 work folder on the patched RTL; the later assignments on the
# flow's command line win over those in STRIP_FLOW
ECO1_STRIP_FLOW = $(STRIP_FLOW) WORK_HOME=$(CURDIR)/$(ECO1_STRIP_WORK) \
	STRIP_RTL="$(abspath $(ECO1_STRIP_RTL))"

.PHONY: eco1-synth
eco1-synth: eco1-rtl
	@$(STAGE) eco1-synth $(ECO1_STAMPS)/synth $(ECO1_SYNTH_RESULTS)/1_2_yosys.v \
		"$(ECO1_STRIP_RTL)" $(ECO1_STRIP_RTL) $(STRIP_CONFIG) flow/scd_strip/synth.mk \
		-- $(ECO1_STRIP_FLOW) do-yosys-canonicalize do-yosys do-1_synth

# Strip ECO on the closed 1.0 strip (flow/scd_strip/eco1.tcl)
# The stage starts from a copy of the 1.0 strip's final database, so 1.0's own results stay.
ECO1_STRIP_RESULTS = $(ECO1_STRIP_WORK)/results/$(PLATFORM)/scd_strip/eco
ECO1_STRIP_SCRIPTS = flow/scd_strip/eco1.tcl flow/scd_strip/close.tcl flow/scd_strip/extract_corners.tcl \
	flow/scd_strip/spares.tcl flow/common/eco_cells.tcl flow/common/eco_steps.tcl flow/common/source_procs.tcl

.PHONY: eco1-strip eco1-strip-final eco1-strip-views
eco1-strip: strip-eco-final
	@$(STAGE) eco1-strip $(ECO1_STAMPS)/strip $(ECO1_STRIP_RESULTS)/5_route.odb \
		"" $(STRIP_STAMPS)/eco-final $(STRIP_CONFIG) $(ECO1_STRIP_SCRIPTS) \
		-- sh -c 'mkdir -p $(ECO1_STRIP_RESULTS) \
			&& cp $(STRIP_ECO_RESULTS)/6_final.odb $(ECO1_STRIP_RESULTS)/5_route.odb \
			&& cp $(STRIP_ECO_RESULTS)/6_final.sdc $(ECO1_STRIP_RESULTS)/5_route.sdc \
			&& $(ECO1_STRIP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scd_strip/eco1.tcl RUN_LOG_NAME_STEM=5_6_eco1'

eco1-strip-final: eco1-strip
	@$(STAGE) eco1-strip-final $(ECO1_STAMPS)/strip-final $(ECO1_STRIP_RESULTS)/6_final.gds \
		"" $(ECO1_STAMPS)/strip $(STRIP_CONFIG) \
		-- $(ECO1_STRIP_FLOW) FLOW_VARIANT=eco do-finish do-gds

# Abstract and timing views of the 1.1 strip, each corner in a session of its own
eco1-strip-views: eco1-strip-final
	@mkdir -p $(ECO1_STRIP_WORK)/logs
	@$(STAGE) eco1-strip-views $(ECO1_STAMPS)/strip-views $(ECO1_STRIP_RESULTS)/scd_strip_slow.lib \
		"" $(ECO1_STAMPS)/strip-final constraints/scd_strip.sdc flow/scd_strip/extract_corners.tcl flow/scd_strip/views.tcl \
		-- sh -c '$(call STRIP_EXTRACT,$(ECO1_STRIP_RESULTS),$(ECO1_STRIP_WORK)) \
			&& $(call STRIP_VIEW,fast,$(ECO1_STRIP_RESULTS),$(ECO1_STRIP_WORK)) \
			&& $(call STRIP_VIEW,typ,$(ECO1_STRIP_RESULTS),$(ECO1_STRIP_WORK)) \
			&& $(call STRIP_VIEW,slow,$(ECO1_STRIP_RESULTS),$(ECO1_STRIP_WORK))'

# Release 1.1 from committed files on top of 1.0's databases, and its sign-off
# SIGNOFF_FLAGS passes options to both runs, as for make signoff.
.PHONY: eco1 signoff-eco1
eco1: eco1-synth eco1-views

signoff-eco1: eco1
	signoff run signoff/scd_strip_eco1.toml $(SIGNOFF_FLAGS)
	signoff run signoff/scd_eco1.toml $(SIGNOFF_FLAGS)

ECO1_HELP = echo "Release 1.1 (eco1), an ECO on the 1.0 layout, under build/eco1:"; \
	echo "  make eco1-rtl          copy of the RTL, model and testbench with eco/eco1/*.patch applied"; \
	echo "  make eco1-synth        synthesis of the patched strip with the strip's settings"; \
	echo "  make eco1-strip        strip ECO on the closed 1.0 strip (flow/scd_strip/eco1.tcl)"; \
	echo "  make eco1-strip-final  fill, final reports and GDS of the 1.1 strip"; \
	echo "  make eco1-strip-views  per-corner abstract and timing views of the 1.1 strip"; \
	echo "  make eco1-top          top ECO on the 1.0 top with the 1.1 strip (flow/scd/eco1.tcl)"; \
	echo "  make eco1-top-final    final reports and GDS of the 1.1 top, strips merged"; \
	echo "  make eco1-views        hand-off views of release 1.1 under build/eco1/views"; \
	echo "  make eco1              all of release 1.1"; \
	echo "  make signoff-eco1      release 1.1 and the sign-off of both its levels"; \
	echo "  make eco1-pictures     pictures of the routed 1.1 strip and top (runs/scd_strip_eco1_final.png, runs/scd_eco1_final.png)"; \
	echo "  make checks-eco1, make gatesim-eco1   the project's own checks and gate-level runs on 1.1"

.PHONY: eco1-pictures
eco1-pictures: eco1-top-final
	$(call RELEASE_PICTURES,$(ECO1_WORK)/picture,$(ECO1_STRIP_RESULTS),$(ECO1_TOP_ECO_RESULTS),eco1)
