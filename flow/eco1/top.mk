# Release 1.1 (eco1): the top's ECO stage on the released top

# Name the top's work folder and the 1.1 strip's files that it reads
# The 1.1 strip's final database, GDS and views stand in ECO1_STRIP_RESULTS (flow/eco1/eco1.mk).
# The stage's results folder follows the work folder, so that setting ECO1_TOP_RESULTS for
# the checks moves no result.
ECO1_TOP_WORK = $(ECO1_WORK)/scd
ECO1_TOP_ECO_RESULTS = $(ECO1_TOP_WORK)/results/$(PLATFORM)/scd/eco
ECO1_TOP_LOGS = $(ECO1_TOP_WORK)/logs/$(PLATFORM)/scd/eco
ECO1_STRIP_GDS = $(ECO1_STRIP_RESULTS)/6_final.gds
ECO1_TOP_STRIP_FILES = $(ECO1_STRIP_RESULTS)/scd_strip.lef $(ECO1_STRIP_RESULTS)/scd_strip_slow.lib \
	$(ECO1_STRIP_RESULTS)/scd_strip_typ.lib $(ECO1_STRIP_RESULTS)/scd_strip_fast.lib

# Run the top's flow in the 1.1 work folder on the 1.1 strip
# The later assignments on the flow's command line win over those in TOP_FLOW.
ECO1_TOP_FLOW = $(TOP_FLOW) WORK_HOME=$(abspath $(ECO1_TOP_WORK)) \
	STRIP_VIEWS=$(abspath $(ECO1_STRIP_RESULTS)) STRIP_GDS=$(abspath $(ECO1_STRIP_GDS))
ECO1_TOP_CONFIG = flow/scd/config.mk flow/scd/cts.mk flow/scd/route.mk constraints/scd.sdc $(ECO1_TOP_STRIP_FILES)

# ECO on a copy of the 1.0 top's final database (flow/scd/eco1.tcl)
# The 1.0 route is extracted in a session of its own first. When the router stops on a pin
# without access (DRT-1231), the stage runs again with that pin's net cleared too, as the
# 1.0 antenna and closing stages do; when the tries run out, the stage fails, since the spare
# cells would stand unrouted.
.PHONY: eco1-top eco1-top-final eco1-views
eco1-top: eco1-strip-views top-final
	@$(STAGE) eco1-top $(ECO1_STAMPS)/top $(ECO1_TOP_ECO_RESULTS)/5_route.odb \
		"" $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(ECO1_TOP_CONFIG) \
		flow/scd/eco1.tcl flow/scd/spares.tcl flow/common/eco_cells.tcl flow/common/eco_steps.tcl \
		flow/common/source_procs.tcl flow/scd_strip/close.tcl flow/scd/eco.tcl flow/scd/close.tcl \
		flow/scd/extract.tcl flow/scd/route_procs.tcl flow/scd/drt_retry.sh \
		-- sh -c 'mkdir -p $(ECO1_TOP_ECO_RESULTS) \
			&& cp $(TOP_ECO_RESULTS)/6_final.odb $(ECO1_TOP_ECO_RESULTS)/5_route.odb \
			&& cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO1_TOP_ECO_RESULTS)/5_route.sdc \
			&& $(ECO1_TOP_FLOW) FLOW_VARIANT=eco EXTRACT_STEM=5_6_eco1_before \
				run RUN_SCRIPT=$(CURDIR)/flow/scd/extract.tcl RUN_LOG_NAME_STEM=5_6_eco1_extract \
			&& flow/scd/drt_retry.sh $(ECO1_TOP_LOGS)/5_6_eco1.log $(TOP_DRT_TRIES) -- \
				$(ECO1_TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scd/eco1.tcl RUN_LOG_NAME_STEM=5_6_eco1'

# Final reports and GDS, with the 1.1 strip's GDS merged
eco1-top-final: eco1-top
	@$(STAGE) eco1-top-final $(ECO1_STAMPS)/top-final $(ECO1_TOP_ECO_RESULTS)/6_final.gds \
		"" $(ECO1_STAMPS)/top $(ECO1_TOP_CONFIG) $(ECO1_STRIP_GDS) \
		-- $(ECO1_TOP_FLOW) FLOW_VARIANT=eco do-finish do-gds

# Hand-off views of release 1.1
# The committed copies stand in views_eco1, which the 1.1 sign-off holds equal to these.
ECO1_VIEWS_DIR ?= build/eco1/views
eco1-views:
	@+$(call RELEASE_VIEWS,$(ECO1_VIEWS_DIR),eco1-strip-views eco1-top-final,$(ECO1_STRIP_RESULTS),$(ECO1_TOP_ECO_RESULTS))
