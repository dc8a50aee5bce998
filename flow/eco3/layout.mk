# Release 1.3 layout: the 1.2 strip as it stands, and the top laid out anew

ECO3_STAMPS ?= $(ECO3_WORK)/stamps

# Strip: the 1.2 strip's final database and GDS, with its timing views written in shift
# The repair leaves the strip's RTL as it is, so the 1.2 layout stands. Its views are written
# again from the same database and extractions, in shift, so that they carry the scan enable's
# arcs for the top.
ECO3_STRIP_WORK = $(ECO3_WORK)/scd_strip
ECO3_STRIP_RESULTS = $(ECO3_STRIP_WORK)/results/$(PLATFORM)/scd_strip/eco
ECO3_STRIP_COPIED = 6_final.odb 6_final.gds 6_final.sdc 6_final.spef scd_strip_slow.spef scd_strip_typ.spef scd_strip_fast.spef

.PHONY: eco3-strip-views
eco3-strip-views: eco2-strip-views
	@mkdir -p $(ECO3_STRIP_RESULTS) $(ECO3_STRIP_WORK)/logs
	@$(STAGE) eco3-strip-views $(ECO3_STAMPS)/strip-views $(ECO3_STRIP_RESULTS)/scd_strip_slow.lib \
		"VIEW_MODE=shift COPIED=$(ECO3_STRIP_COPIED)" $(ECO2_STAMPS)/strip-views constraints/scd_strip.sdc flow/scd_strip/views.tcl \
		-- sh -c 'cp $(addprefix $(ECO2_STRIP_RESULTS)/,$(ECO3_STRIP_COPIED)) $(ECO3_STRIP_RESULTS)/ \
			&& $(call STRIP_VIEW,fast,$(ECO3_STRIP_RESULTS),$(ECO3_STRIP_WORK),shift) \
			&& $(call STRIP_VIEW,typ,$(ECO3_STRIP_RESULTS),$(ECO3_STRIP_WORK),shift) \
			&& $(call STRIP_VIEW,slow,$(ECO3_STRIP_RESULTS),$(ECO3_STRIP_WORK),shift)'

# Top: the 1.0 top stages on the repaired RTL, with the 1.1 spare clusters designed in
# Each make target of the 1.0 top runs again with the 1.3 work folder and RTL on the command
# line, with release 2.0's steps that place the spare clusters and hold their outputs free in
# the detailed routes, and more of Metal2 open to global routing (more again in the ECO's route).
# The flow reads the 1.2 strip's committed views, which the strip's layout keeps; the final stage
# merges the strip's GDS, and the sign-off reads its views in shift.
ECO3_TOP_WORK = $(ECO3_WORK)/scd
ECO3_TOP_BASE = $(ECO3_TOP_WORK)/results/$(PLATFORM)/scd/base
ECO3_TOP_ECO = $(ECO3_TOP_WORK)/results/$(PLATFORM)/scd/eco
ECO3_TOP_RTL = $(patsubst rtl/%,$(ECO3_WORK)/rtl/%,$(TOP_RTL))
ECO3_STRIP_VIEWS = views_eco2
ECO3_TOP_CONFIG = flow/scd/config.mk constraints/scd.sdc $(addprefix $(ECO3_STRIP_VIEWS)/,scd_strip.lef \
	scd_strip_slow.lib scd_strip_typ.lib scd_strip_fast.lib) flow/l2/top_pre_place.tcl flow/l2/top_grt.tcl \
	flow/l2/strip_spares.tcl flow/common/eco_cells.tcl flow/common/source_procs.tcl flow/scd/spares.tcl \
	flow/l2/spare_pins.tcl flow/l2/drt_hold.tcl flow/l2/drt_release.tcl flow/eco3/fastroute.tcl flow/scd/fastroute.tcl \
	flow/eco3/band_cuts.tcl
ECO3_TOP_MAKE = $(MAKE) --no-print-directory TOP_WORK=$(ECO3_TOP_WORK) \
	TOP_RTL="$(ECO3_TOP_RTL)" TOP_CONFIG="$(ECO3_TOP_CONFIG)" \
	TOP_STRIP_VIEWS=$(ECO3_STRIP_VIEWS) STRIP_ECO_RESULTS=$(ECO3_STRIP_VIEWS) \
	TOP_STRIP_GDS=$(ECO3_STRIP_RESULTS)/6_final.gds FASTROUTE_TCL=$(CURDIR)/flow/eco3/fastroute.tcl \
	TOP_ECO_FASTROUTE_TCL=flow/eco3/eco_fastroute.tcl LEAD_SPREAD="12 20 14" TOP_ECO_DRT_END_ITER=15 TOP_CLOSE_TIMING=1 \
	PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/l2/top_pre_place.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/eco3/grt.tcl \
	TOP_GRT_INPUTS=flow/eco3/grt.tcl \
	PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/l2/drt_hold.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/l2/drt_release.tcl \
	PRE_DETAIL_PLACE_TCL=$(CURDIR)/flow/eco3/band_cuts.tcl

# Run a 1.0 top target on release 1.3
# The final stage merges the strip's GDS, so it waits for the strip's views stage.
.PHONY: eco3-top-synth eco3-top-floorplan eco3-top-place eco3-top-cts eco3-top-grt eco3-top-route \
	eco3-top-eco eco3-top-eco-fix eco3-top-antennas eco3-top-close eco3-top-final eco3-top-timing eco3-top-check eco3-top-early
eco3-top-synth eco3-top-floorplan eco3-top-place eco3-top-cts eco3-top-grt eco3-top-route \
eco3-top-eco eco3-top-eco-fix eco3-top-antennas eco3-top-close eco3-top-timing eco3-top-check: eco3-rtl
	@$(ECO3_TOP_MAKE) $(patsubst eco3-%,%,$@)

eco3-top-final: eco3-rtl eco3-strip-views
	@$(ECO3_TOP_MAKE) top-final

eco3-top-early: eco3-top-place
	signoff run signoff/scd_eco3.toml --early $(ECO3_TOP_BASE)/3_place.odb --out build/signoff/scd_eco3.early

# Draw the placed 1.3 top by unit
.PHONY: eco3-top-picture
eco3-top-picture: eco3-rtl
	@$(ECO3_TOP_MAKE) TOP_PICTURE=runs/scd_eco3_place.png top-picture

# Hand-off views of release 1.3
# The committed copies stand in views_eco3, which the 1.3 sign-off of each level holds equal to
# these: the strip's timing views in shift, the top's abstract and timing views.
ECO3_VIEWS_DIR ?= build/eco3/views
.PHONY: eco3-views eco3 signoff-eco3 eco3-pictures
eco3-views:
	@+$(call RELEASE_VIEWS,$(ECO3_VIEWS_DIR),eco3-strip-views eco3-top-final,$(ECO3_STRIP_RESULTS),$(ECO3_TOP_ECO))

# Release 1.3 from committed files, and the sign-off of both its levels
# SIGNOFF_FLAGS passes options to both runs, as for make signoff.
# The 1.3 strip's sign-off reads the 1.2 strip's synthesis, which make eco2-synth writes.
eco3: eco3-rtl eco2-synth eco3-views

signoff-eco3: eco3
	signoff run signoff/scd_strip_eco3.toml $(SIGNOFF_FLAGS)
	signoff run signoff/scd_eco3.toml $(SIGNOFF_FLAGS)

# Draw the routed 1.3 strip's and top's layers
eco3-pictures: eco3-top-final
	$(call RELEASE_PICTURES,$(ECO3_WORK)/picture,$(ECO3_STRIP_RESULTS),$(ECO3_TOP_ECO),eco3)

# Draw the 1.3 top's detailed route (before its ECO), strips from the 1.2 strip's abstract
.PHONY: eco3-route-picture
eco3-route-picture:
	mkdir -p $(ECO3_WORK)/picture
	IN_ODB=$(ECO3_TOP_BASE)/5_route.odb OUT_DEF=$(ECO3_WORK)/picture/scd_route.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO3_WORK)/picture/scd_route.def runs/scd_eco3_route.png \
		--width 1600 $(addprefix --lef ,$(abspath $(TOP_SRAM_LEF) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
			$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ECO3_STRIP_VIEWS)/scd_strip.lef)) \
		--lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp
