# Checks and gate-level simulations of an ECO release

# Name the targets that each release repeats
RELEASE_CHECKS = checks check-current check-current-strip check-current-top check-trunk check-handoff check-flat tap-currents
RELEASE_GATESIMS = gatesim gatesim-scan-strip gatesim-scan-top gatesim-mbist gatesim-xcheck-strip gatesim-xcheck-top gatesim-selftest

# Pass a setting only where a release gives one
release_setting = $(if $(2),$(1)=$(2) )

# Break a long command over lines
# A define joins continued lines into one, so a command keeps its breaks through this.
empty :=
tab := $(empty)	$(empty)
define line_break
\$(empty)
$(tab)$(tab)
endef

# Define one release's targets
# The first argument is the targets' suffix (eco1), the second the prefix of the release's
# variables (ECO1). Each folder below can be set on the command line, for example to run the
# checks on other databases. The hand-off depth reads the patched strip RTL of the release.
define release_checks
$(2)_STRIP_RESULTS ?= build/$(1)/scd_strip/results/$$(PLATFORM)/scd_strip/eco
$(2)_TOP_RESULTS ?= build/$(1)/scd/results/$$(PLATFORM)/scd/eco
$(2)_STRIP_VIEWS ?= $$($(2)_STRIP_RESULTS)
$(2)_STRIP_SIGNOFF ?= build/signoff/scd_strip_$(1)
$(2)_TOP_SIGNOFF ?= build/signoff/scd_$(1)
$(2)_STRIP_SOURCE ?= build/$(1)/rtl/scd_strip.v
$(2)_CHECK_WORK ?= build/$(1)/checks
$(2)_GATESIM_WORK ?= build/$(1)/gatesim

# Run the project's checks on the release's databases
$(2)_CHECK_SETTINGS = CHECK_WORK=$$($(2)_CHECK_WORK) \
	CHECK_STRIP_RESULTS=$$($(2)_STRIP_RESULTS) CHECK_TOP_RESULTS=$$($(2)_TOP_RESULTS) \
	CHECK_STRIP_IR=$$($(2)_STRIP_SIGNOFF)/ir CHECK_TOP_IR=$$($(2)_TOP_SIGNOFF)/ir \
	CHECK_STRIP_NETLIST=$$($(2)_STRIP_SIGNOFF)/layout/final.v CHECK_TOP_NETLIST=$$($(2)_TOP_SIGNOFF)/layout/final.v \
	CHECK_STRIP_PARASITICS=$$($(2)_STRIP_SIGNOFF)/parasitics CHECK_TOP_PARASITICS=$$($(2)_TOP_SIGNOFF)/parasitics \
	CHECK_STRIP_VIEWS=$$($(2)_STRIP_VIEWS) CHECK_STRIP_RTL=$$($(2)_STRIP_SOURCE)

.PHONY: $(addsuffix -$(1),$(RELEASE_CHECKS))
$(addsuffix -$(1),$(RELEASE_CHECKS)):
	@echo "== $$@: strip $$($(2)_STRIP_RESULTS), top $$($(2)_TOP_RESULTS), results in $$($(2)_CHECK_WORK)"
	@$$(MAKE) --no-print-directory $$(patsubst %-$(1),%,$$@) $$($(2)_CHECK_SETTINGS)

# Simulate the release's netlists
# An ECO stitches its new and spare flops into existing chains, so the 1.0 stitch reports no
# longer hold. The chain lengths come from the trace of each netlist instead, and
# PREFIX_STRIP_EXPECT and PREFIX_TOP_EXPECT ("CHAIN=LENGTH ...") name lengths that chains must
# have. PREFIX_IDCODE_EXPECT and PREFIX_ID_EXPECT give the IDCODE and ID register that the TAP
# and AXI bench must read, where they differ from those of releases 1.0 and 1.1.
$(2)_GATESIM_SETTINGS = GATESIM_STRIP_ODB=$$($(2)_STRIP_RESULTS)/6_final.odb GATESIM_TOP_ODB=$$($(2)_TOP_RESULTS)/6_final.odb

.PHONY: $(addsuffix -$(1),$(RELEASE_GATESIMS))
$(addsuffix -$(1),$(RELEASE_GATESIMS)):
	@echo "== $$@: strip $$($(2)_STRIP_RESULTS), top $$($(2)_TOP_RESULTS), results in $$($(2)_GATESIM_WORK)"
	@GATESIM=$$($(2)_GATESIM_WORK) XCHECK_WORK=$$($(2)_GATESIM_WORK)/tb CHAIN_SOURCE=netlist \
		$$(line_break)STRIP_EXPECT="$$($(2)_STRIP_EXPECT)" TOP_EXPECT="$$($(2)_TOP_EXPECT)" \
		$$(line_break)$$(call release_setting,IDCODE_EXPECT,$$($(2)_IDCODE_EXPECT))$$(call release_setting,ID_EXPECT,$$($(2)_ID_EXPECT))$$(MAKE) --no-print-directory $$(patsubst %-$(1),%,$$@) $$($(2)_GATESIM_SETTINGS)

# Judge the release's top with the stricter antenna deck
STRICT_ANTENNA_$(2)_GDS ?= $$($(2)_TOP_RESULTS)/6_final.gds

.PHONY: check-strict-antenna-$(1)
check-strict-antenna-$(1):
	PYTHON_EXE=$$(PYTHON_EXE) STRICT_THREADS=$$(STRICT_THREADS) \
		$$(line_break)scripts/strict_antennas.sh $$(STRICT_ANTENNA_$(2)_GDS) scd $$($(2)_CHECK_WORK)/strict-antenna
endef
