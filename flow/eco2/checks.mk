# Release 1.2 checks and gate-level simulations

# Hold the 1.1 chain lengths
# Release 1.2 adds no cell, so a chain of another length fails.
ECO2_STRIP_EXPECT ?= 0=912 1=912 2=914 3=920 4=926 5=917 6=914 7=909
ECO2_TOP_EXPECT ?= 32=710 33=702 34=702 35=240

# Expect the 1.2 identification
ECO2_IDCODE_EXPECT ?= 25CD0001
ECO2_ID_EXPECT ?= 5CD00204

# Define the 1.2 targets
include flow/common/release_checks.mk
$(eval $(call release_checks,eco2,ECO2))

ECO2_CHECKS_HELP = echo "Release 1.2 checks and gate-level runs, under build/eco2:"; \
	echo "  make checks-eco2, make tap-currents-eco2   the project's own checks on the 1.2 databases"; \
	echo "  make gatesim-eco2      scan at the 1.1 chain lengths, MBIST and TAP reading IDCODE 0x25CD_0001, four-state checks"; \
	echo "  make gatesim-selftest-eco2   the gate-level checks on a broken 1.2 strip and a stuck macro bit, where each must fail"; \
	echo "  make check-strict-antenna-eco2   the stricter antenna deck on the 1.2 top's GDS"
