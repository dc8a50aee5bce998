# Release 1.3 (eco3): RTL repair of the top on release 1.2

# Patched copy of the RTL, model and testbench
# The 1.0 sources stay as they are; the patches of eco/eco1, eco/eco2 and then those of eco/eco3
# are applied, in name order, to a copy under build/eco3, which the 1.3 sign-off configurations
# and benches read.
ECO3_WORK = build/eco3
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-rtl
eco3-rtl:
	@$(call RELEASE_RTL,$(ECO3_WORK),$(ECO3_PATCHES),eco3-rtl)

ECO3_HELP = echo "Release 1.3 (eco3), an RTL repair of the top on release 1.2, under build/eco3:"; \
	echo "  make eco3-rtl          copy of the RTL, model and testbench with eco/eco1, eco/eco2 and eco/eco3 patches applied"; \
	echo "  make eco3-strip-views  the 1.2 strip's final database and GDS, with its timing views written in shift"; \
	echo "  make eco3-top-synth ... eco3-top-final   the top's 1.0 stages on the 1.3 RTL, laid out anew on the 1.2 strip"; \
	echo "  make eco3-top-early, eco3-top-picture    signoff --early and a picture by unit (runs/scd_eco3_place.png) of the placed 1.3 top"; \
	echo "  make eco3-views        hand-off views of release 1.3 under build/eco3/views (committed copies in views_eco3)"; \
	echo "  make eco3              all of release 1.3"; \
	echo "  make signoff-eco3      release 1.3 and the sign-off of both its levels"; \
	echo "  make eco3-pictures     pictures of the routed 1.3 strip and top (runs/scd_strip_eco3_final.png, runs/scd_eco3_final.png)"; \
	echo "  make eco3-route-picture  the 1.3 top's detailed route before its ECO (runs/scd_eco3_route.png)"; \
	echo "  make checks-eco3, make tap-currents-eco3, make gatesim-eco3, make gatesim-selftest-eco3   the project's own checks and gate-level runs on the 1.3 databases"

# Layout of release 1.3
include flow/eco3/layout.mk
include flow/eco3/checks.mk
