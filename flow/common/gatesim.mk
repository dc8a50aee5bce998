# Gate-level simulations of the final netlists, included by the root Makefile

GATESIM_STRIP_ODB ?= $(STRIP_ECO_RESULTS)/6_final.odb
GATESIM_TOP_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
GATESIM_STRIP_STITCH ?= $(STRIP_WORK)/reports/$(PLATFORM)/scd_strip/base/scan_chains.txt
GATESIM_TOP_STITCH ?= $(TOP_WORK)/reports/$(PLATFORM)/scd/base/scan_chains.txt
GATESIM_THREADS ?= 3
GATESIM_ENV = STRIP_ODB=$(GATESIM_STRIP_ODB) TOP_ODB=$(GATESIM_TOP_ODB) \
	STRIP_STITCH=$(GATESIM_STRIP_STITCH) TOP_STITCH=$(GATESIM_TOP_STITCH) THREADS=$(GATESIM_THREADS)

GATESIM_HELP = echo "Gate-level simulation of the final netlists, under build/gatesim:"; \
	echo "  make gatesim-scan-strip   scan shift through the strip's 8 chains (Verilator)"; \
	echo "  make gatesim-scan-top     scan shift through the top's 36 chains, strips included"; \
	echo "  make gatesim-mbist        IDCODE, BYPASS and MBIST over all 18 macros through the TAP"; \
	echo "  make gatesim-xcheck-strip four-state reset check of the strip's netlist (Icarus)"; \
	echo "  make gatesim-xcheck-top   four-state reset check of the top's netlists (Icarus)"; \
	echo "  make gatesim              all five"; \
	echo "  make gatesim-selftest     the checks on a broken strip and a stuck macro bit, where each must fail"

.PHONY: gatesim gatesim-scan-strip gatesim-scan-top gatesim-mbist gatesim-xcheck-strip gatesim-xcheck-top gatesim-selftest
gatesim:
	$(GATESIM_ENV) scripts/gatesim.sh all

gatesim-scan-strip:
	$(GATESIM_ENV) scripts/gatesim.sh scan strip

gatesim-scan-top:
	$(GATESIM_ENV) scripts/gatesim.sh scan top

gatesim-mbist:
	$(GATESIM_ENV) scripts/gatesim.sh mbist

gatesim-xcheck-strip:
	$(GATESIM_ENV) scripts/gatesim.sh xcheck strip

gatesim-xcheck-top:
	$(GATESIM_ENV) scripts/gatesim.sh xcheck top

gatesim-selftest:
	$(GATESIM_ENV) scripts/gatesim_selftest.sh
