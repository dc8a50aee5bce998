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
	echo "  make check-strict-antenna-eco2   the stricter antenna deck on the 1.2 top's GDS"; \
	echo "  make metal-route-selftest-eco2   the patch's routing session on each level, as run and with four faults, each of which must stop it"

# Self-test of the patch's routing session on each level's patched DEF
# The session runs once as the stage ran it (its routes must equal the stage's) and once with
# each fault of scripts/metal_route_fault.tcl (no violation report, a violation, no routing, a
# routed net listed as changed), where it must stop with that guard's message.
.PHONY: metal-route-selftest-eco2
metal-route-selftest-eco2: eco2-top
	bash scripts/metal_route_selftest.sh $(ECO2_STRIP_RESULTS) build/eco2/selftest/metal_route_strip \
		$(ECO2_TOP_LAYER) $(TOP_SRAM_LEF)
	bash scripts/metal_route_selftest.sh $(ECO2_TOP_RESULTS) build/eco2/selftest/metal_route_top \
		$(ECO2_TOP_LAYER) $(TOP_SRAM_LEF) $(abspath $(ECO2_STRIP_RESULTS))/scd_strip.lef
