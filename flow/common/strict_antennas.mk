# Stricter antenna check, included by the root Makefile

# Name the 1.0 layout
# The sign-off's antenna check reads each strip through its abstract, which carries no gate
# areas, so this check reads the whole GDS with the kit's deck made stricter.
STRICT_ANTENNA_TOP_GDS ?= build/scd/results/$(PLATFORM)/scd/eco/6_final.gds
STRICT_THREADS ?= 3

.PHONY: check-strict-antenna

# Judge the 1.0 top
check-strict-antenna:
	PYTHON_EXE=$(PYTHON_EXE) STRICT_THREADS=$(STRICT_THREADS) \
		scripts/strict_antennas.sh $(STRICT_ANTENNA_TOP_GDS) scd build/checks/strict-antenna
