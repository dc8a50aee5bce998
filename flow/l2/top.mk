# Release 2.0 top: the 1.0 top stages run on the two-lane RTL and strip
# Each make target of the 1.0 top runs again with the 2.0 work folders, RTL and settings on
# the command line, so the stages keep their 1.0 recipes and scripts. The top reads the 2.0
# strip's committed views (views_l2), which the strip's sign-off holds equal to those that
# make l2-strip-views writes, so the top's stages need no strip build; the final stage merges
# the strip's GDS and so waits for the strip's views stage.

include flow/l2/top_settings.mk

L2_TOP_WORK = $(L2_WORK)/scd
L2_TOP_BASE = $(L2_TOP_WORK)/results/$(PLATFORM)/scd/base
L2_TOP_ECO = $(L2_TOP_WORK)/results/$(PLATFORM)/scd/eco
L2_TOP_RTL = $(patsubst rtl/%,$(L2_WORK)/rtl/%,$(TOP_RTL))
L2_TOP_VIEWS = views_l2
L2_TOP_CONFIG = flow/scd/config.mk constraints/scd.sdc $(addprefix $(L2_TOP_VIEWS)/,scd_strip.lef \
	scd_strip_slow.lib scd_strip_typ.lib scd_strip_fast.lib) flow/l2/top_pre_place.tcl flow/l2/top_grt.tcl \
	flow/l2/strip_spares.tcl flow/common/eco_cells.tcl flow/common/source_procs.tcl flow/scd/spares.tcl $(L2_LANES_FILE) \
	flow/l2/top_pdn_post.tcl flow/l2/top_band_straps.tcl flow/l2/spare_pins.tcl flow/l2/drt_hold.tcl flow/l2/drt_release.tcl \
	flow/l2/top_settings.mk flow/l2/fastroute.tcl $(L2_TOP_POST_GRT_TCL)
L2_TOP_MAKE = $(MAKE) --no-print-directory TOP_WORK=$(L2_TOP_WORK) STRIP_WORK=$(L2_STRIP_WORK) \
	TOP_RTL="$(L2_TOP_RTL)" TOP_CONFIG="$(L2_TOP_CONFIG)" \
	TOP_STRIP_VIEWS=$(L2_TOP_VIEWS) STRIP_ECO_RESULTS=$(L2_TOP_VIEWS) \
	TOP_STRIP_GDS=$(L2_STRIP_ECO_RESULTS)/6_final.gds \
	VERILOG_INCLUDE_DIRS=$(abspath $(L2_WORK)/rtl) PLACE_DENSITY=$(L2_TOP_PLACE_DENSITY) \
	FASTROUTE_TCL=$(CURDIR)/flow/l2/fastroute.tcl TOP_ECO_FASTROUTE_TCL=flow/l2/eco_fastroute.tcl LEAD_SPREAD="12 20 14" ECO_SCAN_EN_CASE=1 TOP_ECO_DRT_END_ITER=12 TOP_CLOSE_TIMING=1 \
	PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/l2/top_pre_place.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/l2/top_grt.tcl \
	POST_PDN_TCL=$(CURDIR)/flow/l2/top_pdn_post.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/$(L2_TOP_POST_GRT_TCL) \
	PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/l2/drt_hold.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/l2/drt_release.tcl

# Run a 1.0 top target on release 2.0
.PHONY: l2-top-synth l2-top-floorplan l2-top-place l2-top-cts l2-top-grt l2-top-route \
	l2-top-eco l2-top-eco-fix l2-top-antennas l2-top-close l2-top-final l2-top-timing l2-top-check l2-top-early
l2-top-synth l2-top-floorplan l2-top-place l2-top-cts l2-top-grt l2-top-route \
l2-top-eco l2-top-eco-fix l2-top-antennas l2-top-close l2-top-timing l2-top-check: l2-rtl
	@$(L2_TOP_MAKE) $(patsubst l2-%,%,$@)

l2-top-final: l2-rtl l2-strip-views
	@$(L2_TOP_MAKE) top-final

l2-top-early: l2-top-place
	signoff run signoff/scd_l2.toml --early $(L2_TOP_BASE)/3_place.odb --out build/signoff/scd_l2.early
