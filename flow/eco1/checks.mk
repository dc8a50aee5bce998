# Release 1.1 checks and gate-level simulations

# Name the 1.1 databases and sign-off runs
# Each can be set on the command line, for example to run the checks on other databases.
ECO1_STRIP_RESULTS ?= build/eco1/scd_strip/results/$(PLATFORM)/scd_strip/eco
ECO1_TOP_RESULTS ?= build/eco1/scd/results/$(PLATFORM)/scd/eco
ECO1_STRIP_VIEWS ?= $(ECO1_STRIP_RESULTS)
ECO1_STRIP_SIGNOFF ?= build/signoff/scd_strip_eco1
ECO1_TOP_SIGNOFF ?= build/signoff/scd_eco1
ECO1_STRIP_SOURCE ?= build/eco1/rtl/scd_strip.v
ECO1_CHECK_WORK ?= build/eco1/checks
ECO1_GATESIM_WORK ?= build/eco1/gatesim

# Run the project's checks on the 1.1 databases
# The hand-off depth reads the patched strip RTL, which make eco1-rtl writes.
ECO1_CHECKS = checks check-current check-current-strip check-current-top check-trunk check-handoff check-flat tap-currents
ECO1_CHECK_SETTINGS = CHECK_WORK=$(ECO1_CHECK_WORK) \
	CHECK_STRIP_RESULTS=$(ECO1_STRIP_RESULTS) CHECK_TOP_RESULTS=$(ECO1_TOP_RESULTS) \
	CHECK_STRIP_IR=$(ECO1_STRIP_SIGNOFF)/ir CHECK_TOP_IR=$(ECO1_TOP_SIGNOFF)/ir \
	CHECK_STRIP_NETLIST=$(ECO1_STRIP_SIGNOFF)/layout/final.v CHECK_TOP_NETLIST=$(ECO1_TOP_SIGNOFF)/layout/final.v \
	CHECK_STRIP_PARASITICS=$(ECO1_STRIP_SIGNOFF)/parasitics CHECK_TOP_PARASITICS=$(ECO1_TOP_SIGNOFF)/parasitics \
	CHECK_STRIP_VIEWS=$(ECO1_STRIP_VIEWS) CHECK_STRIP_RTL=$(ECO1_STRIP_SOURCE)

.PHONY: $(addsuffix -eco1,$(ECO1_CHECKS))
$(addsuffix -eco1,$(ECO1_CHECKS)):
	@echo "== $@: strip $(ECO1_STRIP_RESULTS), top $(ECO1_TOP_RESULTS), results in $(ECO1_CHECK_WORK)"
	@$(MAKE) --no-print-directory $(patsubst %-eco1,%,$@) $(ECO1_CHECK_SETTINGS)

# Simulate the 1.1 netlists
# The ECO stitches its new and spare flops into existing chains, so the 1.0 stitch reports no
# longer hold. The chain lengths come from the trace of each 1.1 netlist instead.
# ECO1_STRIP_EXPECT and ECO1_TOP_EXPECT ("CHAIN=LENGTH ...") can name lengths that chains must have.
ECO1_STRIP_EXPECT ?=
ECO1_TOP_EXPECT ?=
ECO1_GATESIMS = gatesim gatesim-scan-strip gatesim-scan-top gatesim-mbist gatesim-xcheck-strip gatesim-xcheck-top gatesim-selftest
ECO1_GATESIM_SETTINGS = GATESIM_STRIP_ODB=$(ECO1_STRIP_RESULTS)/6_final.odb GATESIM_TOP_ODB=$(ECO1_TOP_RESULTS)/6_final.odb

.PHONY: $(addsuffix -eco1,$(ECO1_GATESIMS))
$(addsuffix -eco1,$(ECO1_GATESIMS)):
	@echo "== $@: strip $(ECO1_STRIP_RESULTS), top $(ECO1_TOP_RESULTS), results in $(ECO1_GATESIM_WORK)"
	@GATESIM=$(ECO1_GATESIM_WORK) XCHECK_WORK=$(ECO1_GATESIM_WORK)/tb CHAIN_SOURCE=netlist \
		STRIP_EXPECT="$(ECO1_STRIP_EXPECT)" TOP_EXPECT="$(ECO1_TOP_EXPECT)" \
		$(MAKE) --no-print-directory $(patsubst %-eco1,%,$@) $(ECO1_GATESIM_SETTINGS)
