# Recipes that every ECO release shares

# Copy the sources into a release's work folder and apply its patches in order
# Arguments: the work folder, the patches and the target's name. The copy is made beside the
# folder and each of rtl, model and tb replaced only where its content differs, so that runs
# that read the copy meanwhile (a sign-off's simulations) keep their files.
RELEASE_RTL = rm -rf $(1)/.new && mkdir -p $(1)/.new && cp -r rtl model tb $(1)/.new/ \
	&& for patch in $(2); do echo "== $(3): applying $$patch"; patch -s -p1 -d $(1)/.new <$$patch || exit 1; done \
	&& for part in rtl model tb; do \
		if ! diff -r -q $(1)/.new/$$part $(1)/$$part >/dev/null 2>&1; then \
			echo "== $(3): $$part changed"; rm -rf $(1)/$$part && mv $(1)/.new/$$part $(1)/$$part || exit 1; \
		fi; \
	done && rm -rf $(1)/.new

# Write a release's hand-off views
# Arguments: the views folder, the stages that make the databases, and the strip's and the
# top's results.
RELEASE_VIEWS = $(MAKE) --no-print-directory views VIEWS_DIR=$(1) VIEWS_STAGES="$(2)" \
	VIEWS_STRIP_RESULTS=$(3) VIEWS_TOP_RESULTS=$(4)

# Draw the routed strip's and top's layers of a release
# Arguments: the picture folder, the strip's and the top's results, and the pictures' stem.
RELEASE_PICTURES = mkdir -p $(1) \
	&& IN_ODB=$(2)/6_final.odb OUT_DEF=$(1)/scd_strip.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl \
	&& $(PYTHON_EXE) scripts/layout_picture.py $(1)/scd_strip.def runs/scd_strip_$(4)_final.png \
		$(addprefix --lef ,$(STRIP_LEFS)) --lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp \
	&& IN_ODB=$(3)/6_final.odb OUT_DEF=$(1)/scd.def \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/write_def.tcl \
	&& $(PYTHON_EXE) scripts/layout_picture.py $(1)/scd.def runs/scd_$(4)_final.png \
		--width 1600 $(addprefix --lef ,$(abspath $(TOP_SRAM_LEF) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
			$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(2)/scd_strip.lef)) \
		--lyp $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp
