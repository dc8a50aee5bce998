# Corner-case bench runs, included by the root Makefile

# Copies of the 1.2 RTL and of the two-lane RTL without the repair, on which every run must fail
# The two-lane list is written out here rather than taken from build/l2, which holds the mended RTL.
REPAIR_WORK = build/repair
REPAIR_PRE2_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/l2/*.patch))

# Name each copy with the verdict that every run must give on it, and the targets that make the
# copies of the mended RTL
REPAIR_RUNS ?= $(REPAIR_WORK)/pre4:fail $(REPAIR_WORK)/pre2:fail build/eco3:pass build/l2:pass
REPAIR_RTL ?= eco3-rtl l2-rtl

REPAIR_TESTS_HELP = echo "Corner-case bench (tb/scd_repair_tb.sv), under build/repair:"; \
	echo "  make repair-tests   its seven runs must fail on the 1.2 RTL and the unrepaired two-lane RTL, and pass on build/eco3 and build/l2"

# Build the bench once on each copy and judge its seven runs, then fail if any copy failed
.PHONY: repair-tests
repair-tests: $(REPAIR_RTL)
	@$(call RELEASE_RTL,$(REPAIR_WORK)/pre4,$(ECO2_PATCHES),repair-tests pre4)
	@$(call RELEASE_RTL,$(REPAIR_WORK)/pre2,$(REPAIR_PRE2_PATCHES),repair-tests pre2)
	@failed=0; \
	for run in $(REPAIR_RUNS); do \
		bash scripts/repair_tests.sh $${run%%:*} $${run#*:} || failed=1; \
	done; \
	exit $$failed
