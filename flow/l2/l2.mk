# Release 2.0 (l2): the two-lane derivative, rebuilt from synthesis at both levels

# Patched copy of the RTL, model and testbench
# The 1.0 sources stay as they are; the patches of eco/eco1, eco/eco2, eco/l2 and eco/eco3 are
# applied in that order to a copy under build/l2, which the 2.0 flows, sign-off configurations and
# benches read. The repair of release 1.3 comes last, since it applies to both lane counts.
L2_WORK = build/l2
L2_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/l2/*.patch)) $(sort $(wildcard eco/eco3/*.patch))

.PHONY: l2-rtl
l2-rtl:
	@$(call RELEASE_RTL,$(L2_WORK),$(L2_PATCHES),l2-rtl)

# Strip and top flows of release 2.0
include flow/l2/strip.mk
include flow/l2/top.mk
include flow/l2/checks.mk

# Hand-off views of release 2.0
# The committed copies stand in views_l2, which the 2.0 sign-off holds equal to these.
L2_VIEWS_DIR ?= build/l2/views
.PHONY: l2-views l2 signoff-l2
l2-views:
	@+$(call RELEASE_VIEWS,$(L2_VIEWS_DIR),l2-strip-views l2-top-final,$(L2_STRIP_ECO_RESULTS),$(L2_TOP_ECO))

# Release 2.0 from committed files, and its sign-off
# SIGNOFF_FLAGS passes options to both runs, as for make signoff.
l2: l2-strip-synth l2-views

signoff-l2: l2
	signoff run signoff/scd_strip_l2.toml $(SIGNOFF_FLAGS)
	signoff run signoff/scd_l2.toml $(SIGNOFF_FLAGS)

# Pictures of the signed-off 2.0 strip and of the 2.0 top's detailed route on its views, before
# the top's ECO (make l2-pictures draws both final levels once the top is done)
.PHONY: l2-route-pictures
l2-route-pictures:
	@mkdir -p $(L2_WORK)/picture
	IN_ODB=$(L2_STRIP_ECO_RESULTS)/6_final.odb OUT_DEF=$(L2_WORK)/picture/scd_strip.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(L2_WORK)/picture/scd_strip.def runs/scd_strip_l2_final.png \
		$(addprefix --lef ,$(STRIP_LEFS)) --lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp
	IN_ODB=$(L2_TOP_BASE)/5_route.odb OUT_DEF=$(L2_WORK)/picture/top_base_route.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(L2_WORK)/picture/top_base_route.def runs/scd_l2_route.png \
		--width 1600 $(addprefix --lef ,$(TOP_SRAM_LEF) $(abspath $(L2_TOP_VIEWS)/scd_strip.lef) $(STRIP_LEFS)) \
		--lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp

# Draw the routed 2.0 strip's and top's layers
.PHONY: l2-pictures
l2-pictures: l2-top-final
	$(call RELEASE_PICTURES,$(L2_WORK)/picture,$(L2_STRIP_ECO_RESULTS),$(L2_TOP_ECO),l2)

L2_HELP = echo "Release 2.0 (l2), the two-lane derivative rebuilt from synthesis, under build/l2:"; \
	echo "  make l2-rtl            copy of the RTL, model and testbench with eco/eco1, eco/eco2, eco/l2 and eco/eco3 patches applied"; \
	echo "  make l2-strip-synth ... l2-strip-views   the strip's stages (synth, floorplan, place, cts, route, final, eco, close, eco-final, views)"; \
	echo "  make l2-strip-timing, l2-strip-check, l2-strip-early   reports and checks on the placed 2.0 strip"; \
	echo "  make l2-top-synth ... l2-top-final   the top's 1.0 stages on the 2.0 RTL and strip"; \
	echo "  make l2-views          hand-off views of release 2.0 under build/l2/views"; \
	echo "  make l2                all of release 2.0"; \
	echo "  make signoff-l2        release 2.0 and the sign-off of both its levels"; \
	echo "  make l2-pictures       pictures of the routed 2.0 strip and top (runs/scd_strip_l2_final.png, runs/scd_l2_final.png)"; \
	echo "  make checks-l2, make tap-currents-l2, make gatesim-l2, make gatesim-selftest-l2, make check-strict-antenna-l2"; \
	echo "  make check-spare-access-l2   each spare gate's open output free of other nets' Metal1, Via1 and Metal2 at both levels"

# Pictures of the placed 2.0 strip and of the 2.0 top's latest route (the stand-in top's ECO
# route before the strip's views exist), as committed in runs/
.PHONY: l2-work-pictures
l2-work-pictures:
	@mkdir -p $(L2_WORK)/picture
	IN_ODB=$(L2_STRIP_BASE)/3_place.odb OUT_DEF=$(L2_WORK)/picture/strip_3_place.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(L2_WORK)/picture/strip_3_place.def runs/scd_strip_l2_place.png \
		--units --split u_illum $(addprefix --lef ,$(STRIP_LEFS)) --lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp
	IN_ODB=$(L2_TOP_ECO)/5_2_route.odb OUT_DEF=$(L2_WORK)/picture/top_route.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(L2_WORK)/picture/top_route.def runs/scd_l2_standin_route.png \
		--width 1600 $(addprefix --lef ,$(TOP_SRAM_LEF) $(abspath $(L2_TOP_VIEWS)/scd_strip.lef) $(STRIP_LEFS)) \
		--lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp
