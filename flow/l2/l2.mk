# Release 2.0 (l2): the two-lane derivative, rebuilt from synthesis at both levels

# Patched copy of the RTL, model and testbench
# The 1.0 sources stay as they are; the patches of eco/eco1, eco/eco2 and eco/l2 are applied in
# that order to a copy under build/l2, which the 2.0 flows, sign-off configurations and benches read.
L2_WORK = build/l2
L2_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/l2/*.patch))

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
