# Hand-off views, included by the root Makefile

# Name the inputs
# The views come from the final databases of both levels, which the stages before them make.
# To write them from databases kept elsewhere, name the two folders and leave VIEWS_STAGES empty,
# for example make views VIEWS_STAGES= VIEWS_STRIP_RESULTS=saved/strip VIEWS_TOP_RESULTS=saved/top.
VIEWS_DIR = build/views
VIEWS_STRIP_RESULTS ?= $(STRIP_ECO_RESULTS)
VIEWS_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
VIEWS_STAGES ?= strip-views $(TOP_FINAL)
VIEWS_THREADS ?= 2
VIEWS_RCX = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_TOP_LIBS = $(call STRIP_VIEW_LIBS,$(1)) $(abspath $(VIEWS_STRIP_RESULTS))/scd_strip_$(1).lib

# Run one OpenROAD session with its own log
views_session = $(1) openroad -no_init -exit -threads $(VIEWS_THREADS) $(2) >$(VIEWS_DIR)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(3).log; exit 1; }

# Write the block's timing view of one corner, and its abstract with the slow one
# Each corner's view reads that corner's own extraction, written with the netlists below, as
# the strip's views and the sign-off do; the flow's one nominal extraction made the slow view
# read the wires 1.12 times lighter than the sign-off reads them.
views_top_corner = $(call views_session,VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_DIR)/work \
	TOP_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb TOP_SPEF=$(VIEWS_DIR)/scd_$(1).spef \
	TOP_SDC=constraints/scd.sdc VIEW_LIBS="$(call VIEWS_TOP_LIBS,$(1))",flow/scd/views.tcl,scd_view_$(1))

# Write a level's netlists and the SPEF of every corner
views_wires = $(call views_session,VIEW_DESIGN=$(1) VIEW_ODB=$(2)/6_final.odb VIEW_DIR=$(VIEWS_DIR) \
	RCX_RULES=$(VIEWS_RCX),flow/common/netlists_spef.tcl,$(1)_wires)

# Write a level's constraints of one mode
views_mode = $(call views_session,VIEW_DESIGN=$(1) VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	VIEW_SDC=constraints/$(1).sdc VIEW_LIBS="$(3)" SIGNOFF_MODE=$(4) VIEW_DIR=$(VIEWS_DIR),flow/common/mode_sdc.tcl,$(1)_$(4))

# Make each stage in a pass of its own, since the top's pass reads the strip's views only once
# they exist
.PHONY: views
views:
	@for stage in $(VIEWS_STAGES); do $(MAKE) --no-print-directory $$stage || exit 1; done
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work

	@echo "== views: GDS of the block, strips merged, and of the strip"
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_DIR)/scd.gds
	cp $(VIEWS_STRIP_RESULTS)/6_final.gds $(VIEWS_DIR)/scd_strip.gds

	@echo "== views: the strip's abstract and timing views, as strip-views wrote them"
	cp $(VIEWS_STRIP_RESULTS)/scd_strip.lef $(VIEWS_DIR)/
	cp $(VIEWS_STRIP_RESULTS)/scd_strip_slow.lib $(VIEWS_STRIP_RESULTS)/scd_strip_typ.lib \
		$(VIEWS_STRIP_RESULTS)/scd_strip_fast.lib $(VIEWS_DIR)/

	@echo "== views: netlists with and without supply pins, and the SPEF of each corner"
	@$(call views_wires,scd_strip,$(VIEWS_STRIP_RESULTS))
	@$(call views_wires,scd,$(VIEWS_TOP_RESULTS))

	@echo "== views: the block's abstract and timing views, a session a corner"
	@$(call views_top_corner,fast)
	@$(call views_top_corner,typ)
	@$(call views_top_corner,slow)
	cp $(VIEWS_DIR)/work/scd.lef $(VIEWS_DIR)/work/scd_slow.lib $(VIEWS_DIR)/work/scd_typ.lib \
		$(VIEWS_DIR)/work/scd_fast.lib $(VIEWS_DIR)/

	@echo "== views: constraints of each mode"
	@$(call views_mode,scd_strip,$(VIEWS_STRIP_RESULTS),$(call STRIP_VIEW_LIBS,typ),func)
	@$(call views_mode,scd_strip,$(VIEWS_STRIP_RESULTS),$(call STRIP_VIEW_LIBS,typ),shift)
	@$(call views_mode,scd_strip,$(VIEWS_STRIP_RESULTS),$(call STRIP_VIEW_LIBS,typ),mbist)
	@$(call views_mode,scd,$(VIEWS_TOP_RESULTS),$(call VIEWS_TOP_LIBS,typ),func)
	@$(call views_mode,scd,$(VIEWS_TOP_RESULTS),$(call VIEWS_TOP_LIBS,typ),shift)
	@$(call views_mode,scd,$(VIEWS_TOP_RESULTS),$(call VIEWS_TOP_LIBS,typ),mbist)

	@echo "== views: wrote $$(ls $(VIEWS_DIR) | grep -vc '^logs$$\|^work$$') files in $(VIEWS_DIR)"

# Build the views ahead of sign-off, which holds the committed abstracts equal to them
signoff: views
