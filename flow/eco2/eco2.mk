# Release 1.2 (eco2): a metal-only ECO on the release 1.1 layout

# Patched copy of the RTL, model and testbench
# The 1.0 sources stay as they are; the patches of eco/eco1 and then those of eco/eco2 are
# applied, in name order, to a copy under build/eco2, which the 1.2 synthesis, sign-off
# configurations and benches read.
ECO2_WORK = build/eco2
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_STAMPS = $(ECO2_WORK)/stamps

.PHONY: eco2-rtl
eco2-rtl:
	@$(call RELEASE_RTL,$(ECO2_WORK),$(ECO2_PATCHES),eco2-rtl)

# Synthesis of the patched strip and top, each with its own settings
# The ECO's equivalence is proved against these netlists. The top reads the strip through the
# 1.1 views, whose ports 1.2 keeps.
ECO2_STRIP_WORK = $(ECO2_WORK)/scd_strip
ECO2_STRIP_SYNTH = $(ECO2_STRIP_WORK)/results/$(PLATFORM)/scd_strip/base
ECO2_STRIP_RTL = $(patsubst rtl/%,$(ECO2_WORK)/rtl/%,$(STRIP_RTL))
ECO2_STRIP_FLOW = $(STRIP_FLOW) WORK_HOME=$(CURDIR)/$(ECO2_STRIP_WORK) \
	STRIP_RTL="$(abspath $(ECO2_STRIP_RTL))"
ECO2_TOP_WORK = $(ECO2_WORK)/scd
ECO2_TOP_SYNTH = $(ECO2_TOP_WORK)/results/$(PLATFORM)/scd/base
ECO2_TOP_RTL = $(patsubst rtl/%,$(ECO2_WORK)/rtl/%,$(TOP_RTL))
ECO2_TOP_SYNTH_FLOW = $(TOP_FLOW) WORK_HOME=$(abspath $(ECO2_TOP_WORK)) \
	TOP_RTL="$(abspath $(ECO2_TOP_RTL))" STRIP_VIEWS=$(abspath $(ECO1_STRIP_RESULTS))

.PHONY: eco2-synth eco2-top-synth
eco2-synth: eco2-rtl
	@$(STAGE) eco2-synth $(ECO2_STAMPS)/synth $(ECO2_STRIP_SYNTH)/1_2_yosys.v \
		"$(ECO2_STRIP_RTL)" $(ECO2_STRIP_RTL) $(STRIP_CONFIG) flow/scd_strip/synth.mk \
		-- $(ECO2_STRIP_FLOW) do-yosys-canonicalize do-yosys

eco2-top-synth: eco2-rtl eco1-strip-views
	@$(STAGE) eco2-top-synth $(ECO2_STAMPS)/top-synth $(ECO2_TOP_SYNTH)/1_2_yosys.v \
		"$(ECO2_TOP_RTL)" $(ECO2_TOP_RTL) flow/scd/config.mk constraints/scd.sdc flow/scd/synth.mk \
		-- $(ECO2_TOP_SYNTH_FLOW) do-yosys-canonicalize do-yosys

# Patch stage of a level, on a copy of its 1.1 final database
# Three sessions: the patch on the database (the level's eco2.tcl), the changed nets' routing
# in a session read from the patched DEF with every other net held (flow/common/metal_route.tcl),
# and the timing check on each corner's extraction (flow/common/metal_close.tcl). The patch
# routes on Metal1 to Metal3 only, so the layers above stay as they were. Last, every net but
# the changed ones is held to its 1.1 wires and the changed ones to their routes.
# Arguments: the level's flow, results, reports, 1.1 results, patch script and constraints.
ECO2_TOP_LAYER = Metal3
ECO2_SCRIPTS = flow/common/metal_eco.tcl flow/common/metal_route.tcl flow/common/metal_close.tcl \
	flow/common/metal_check.tcl flow/common/eco_steps.tcl flow/common/source_procs.tcl scripts/def_nets_diff.py
ECO2_SESSIONS = mkdir -p $(2) $(3) \
	&& cp $(4)/6_final.odb $(2)/5_0_eco2_start.odb && cp $(4)/6_final.sdc $(2)/5_0_eco2_start.sdc \
	&& $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(5) RUN_LOG_NAME_STEM=5_6_eco2_patch \
	&& METAL_DEF=$(abspath $(2))/5_1_eco2_patched.def METAL_CHANGED=$(abspath $(2))/5_1_eco2_changed.txt \
		METAL_OUT=$(abspath $(2))/5_2_eco2_routes.def METAL_TOP_LAYER=$(ECO2_TOP_LAYER) \
		$(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/metal_route.tcl RUN_LOG_NAME_STEM=5_6_eco2_route \
	&& METAL_SDC=$(CURDIR)/$(6) $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/metal_close.tcl \
		RUN_LOG_NAME_STEM=5_6_eco2_close \
	&& { $(PYTHON_EXE) scripts/def_nets_diff.py $(2)/5_1_eco2_patched.def $(2)/5_3_eco2_spliced.def \
		--changed $(2)/5_1_eco2_changed.txt --routes $(2)/5_2_eco2_routes.def >$(3)/eco2_nets_diff.txt; \
		status=$$?; cat $(3)/eco2_nets_diff.txt; test $$status -eq 0; }

# Strip patch on the 1.1 strip's final database
ECO2_STRIP_RESULTS = $(ECO2_STRIP_WORK)/results/$(PLATFORM)/scd_strip/eco
ECO2_STRIP_REPORTS = $(ECO2_STRIP_WORK)/reports/$(PLATFORM)/scd_strip/eco
ECO2_STRIP_SCRIPTS = flow/scd_strip/eco2.tcl flow/scd_strip/close.tcl flow/scd_strip/extract_corners.tcl $(ECO2_SCRIPTS)

.PHONY: eco2-strip eco2-strip-final eco2-strip-views
eco2-strip: eco1-strip-final
	@$(STAGE) eco2-strip $(ECO2_STAMPS)/strip $(ECO2_STRIP_RESULTS)/5_route.odb \
		"$(ECO2_TOP_LAYER)" $(ECO1_STAMPS)/strip-final $(STRIP_CONFIG) $(ECO2_STRIP_SCRIPTS) \
		-- sh -c '$(call ECO2_SESSIONS,$(ECO2_STRIP_FLOW),$(ECO2_STRIP_RESULTS),$(ECO2_STRIP_REPORTS),$(ECO1_STRIP_RESULTS),flow/scd_strip/eco2.tcl,constraints/scd_strip.sdc)'

eco2-strip-final: eco2-strip
	@$(STAGE) eco2-strip-final $(ECO2_STAMPS)/strip-final $(ECO2_STRIP_RESULTS)/6_final.gds \
		"" $(ECO2_STAMPS)/strip $(STRIP_CONFIG) \
		-- $(ECO2_STRIP_FLOW) FLOW_VARIANT=eco do-finish do-gds

# Abstract and timing views of the 1.2 strip, each corner in a session of its own
eco2-strip-views: eco2-strip-final
	@mkdir -p $(ECO2_STRIP_WORK)/logs
	@$(STAGE) eco2-strip-views $(ECO2_STAMPS)/strip-views $(ECO2_STRIP_RESULTS)/scd_strip_slow.lib \
		"" $(ECO2_STAMPS)/strip-final constraints/scd_strip.sdc flow/scd_strip/extract_corners.tcl flow/scd_strip/views.tcl \
		-- sh -c '$(call STRIP_EXTRACT,$(ECO2_STRIP_RESULTS),$(ECO2_STRIP_WORK)) \
			&& $(call STRIP_VIEW,fast,$(ECO2_STRIP_RESULTS),$(ECO2_STRIP_WORK)) \
			&& $(call STRIP_VIEW,typ,$(ECO2_STRIP_RESULTS),$(ECO2_STRIP_WORK)) \
			&& $(call STRIP_VIEW,slow,$(ECO2_STRIP_RESULTS),$(ECO2_STRIP_WORK))'
