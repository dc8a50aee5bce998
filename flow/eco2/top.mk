# Release 1.2 (eco2): the top's patch on the 1.1 top

# Name the top's work folder and the 1.2 strip's files that it reads
ECO2_TOP_RESULTS = $(ECO2_TOP_WORK)/results/$(PLATFORM)/scd/eco
ECO2_TOP_REPORTS = $(ECO2_TOP_WORK)/reports/$(PLATFORM)/scd/eco
ECO2_STRIP_GDS = $(ECO2_STRIP_RESULTS)/6_final.gds
ECO2_TOP_STRIP_FILES = $(ECO2_STRIP_RESULTS)/scd_strip.lef $(ECO2_STRIP_RESULTS)/scd_strip_slow.lib \
	$(ECO2_STRIP_RESULTS)/scd_strip_typ.lib $(ECO2_STRIP_RESULTS)/scd_strip_fast.lib

# Run the top's flow in the 1.2 work folder on the 1.2 strip
ECO2_TOP_FLOW = $(TOP_FLOW) WORK_HOME=$(abspath $(ECO2_TOP_WORK)) TOP_RTL="$(abspath $(ECO2_TOP_RTL))" \
	STRIP_VIEWS=$(abspath $(ECO2_STRIP_RESULTS)) STRIP_GDS=$(abspath $(ECO2_STRIP_GDS))
ECO2_TOP_CONFIG = flow/scd/config.mk flow/scd/cts.mk flow/scd/route.mk constraints/scd.sdc $(ECO2_TOP_STRIP_FILES)
ECO2_TOP_SCRIPTS = flow/scd/eco2.tcl flow/scd/eco1.tcl flow/scd/extract.tcl $(ECO2_SCRIPTS)

# Patch on a copy of the 1.1 top's final database, in the three sessions of the strip's patch
.PHONY: eco2-top eco2-top-final eco2-views
eco2-top: eco2-strip-views eco1-top-final
	@$(STAGE) eco2-top $(ECO2_STAMPS)/top $(ECO2_TOP_RESULTS)/5_route.odb \
		"$(ECO2_TOP_LAYER)" $(ECO1_STAMPS)/top-final $(ECO2_TOP_CONFIG) $(ECO2_TOP_SCRIPTS) \
		-- sh -c '$(call ECO2_SESSIONS,$(ECO2_TOP_FLOW),$(ECO2_TOP_RESULTS),$(ECO2_TOP_REPORTS),$(ECO1_TOP_ECO_RESULTS),flow/scd/eco2.tcl,constraints/scd.sdc)'

# Final reports and GDS, with the 1.2 strip's GDS merged
eco2-top-final: eco2-top
	@$(STAGE) eco2-top-final $(ECO2_STAMPS)/top-final $(ECO2_TOP_RESULTS)/6_final.gds \
		"" $(ECO2_STAMPS)/top $(ECO2_TOP_CONFIG) $(ECO2_STRIP_GDS) \
		-- $(ECO2_TOP_FLOW) FLOW_VARIANT=eco do-finish do-gds

# Hand-off views of release 1.2
# The committed copies stand in views_eco2, which the 1.2 sign-off holds equal to these.
ECO2_VIEWS_DIR ?= build/eco2/views
eco2-views:
	@+$(call RELEASE_VIEWS,$(ECO2_VIEWS_DIR),eco2-strip-views eco2-top-final,$(ECO2_STRIP_RESULTS),$(ECO2_TOP_RESULTS))

# Release 1.2 from committed files on top of 1.1's databases, and its sign-off
# SIGNOFF_FLAGS passes options to both runs, as for make signoff.
.PHONY: eco2 signoff-eco2
eco2: eco2-synth eco2-top-synth eco2-views

signoff-eco2: eco2
	signoff run signoff/scd_strip_eco2.toml $(SIGNOFF_FLAGS)
	signoff run signoff/scd_eco2.toml $(SIGNOFF_FLAGS)

# Draw the routed 1.2 strip's and top's layers
.PHONY: eco2-pictures
eco2-pictures: eco2-top-final
	$(call RELEASE_PICTURES,$(ECO2_WORK)/picture,$(ECO2_STRIP_RESULTS),$(ECO2_TOP_RESULTS),eco2)

ECO2_HELP = echo "Release 1.2 (eco2), a metal-only ECO on the 1.1 layout, under build/eco2:"; \
	echo "  make eco2-rtl          copy of the RTL, model and testbench with eco/eco1 and eco/eco2 patches applied"; \
	echo "  make eco2-synth        synthesis of the patched strip with the strip's settings"; \
	echo "  make eco2-top-synth    synthesis of the patched top with the top's settings"; \
	echo "  make eco2-strip        strip patch on the 1.1 strip: pins moved, changed nets routed alone (flow/scd_strip/eco2.tcl)"; \
	echo "  make eco2-strip-final  final reports and GDS of the 1.2 strip"; \
	echo "  make eco2-strip-views  per-corner abstract and timing views of the 1.2 strip"; \
	echo "  make eco2-top          top patch on the 1.1 top with the 1.2 strip (flow/scd/eco2.tcl)"; \
	echo "  make eco2-top-final    final reports and GDS of the 1.2 top, strips merged"; \
	echo "  make eco2-views        hand-off views of release 1.2 under build/eco2/views"; \
	echo "  make eco2              all of release 1.2"; \
	echo "  make signoff-eco2      release 1.2 and the sign-off of both its levels"; \
	echo "  make eco2-pictures     pictures of the routed 1.2 strip and top (runs/scd_strip_eco2_final.png, runs/scd_eco2_final.png)"
