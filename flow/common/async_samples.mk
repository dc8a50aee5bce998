# Single-flop samples of asynchronous signals, included by the root Makefile

# Name the RTL copies and the design descriptions whose file lists they take
# Each entry is COPY:DESCRIPTION. The two-lane copy reads its lane count from the include folder
# that its description names.
ASYNC_SAMPLES_RUNS ?= build/eco3:designs/scd_eco3.json build/l2:designs/scd_l2.json
ASYNC_SAMPLES_RTL ?= eco3-rtl l2-rtl
ASYNC_SAMPLES_WORK = build/async_samples
ASYNC_SAMPLES_ALLOW = constraints/async_samples.allow
ASYNC_SAMPLES = $(PYTHON_EXE) scripts/async_samples.py --allow $(ASYNC_SAMPLES_ALLOW) \
	--synchronous clk,aclk --mode test_mode=0 --mode scan_en=0 \
	$(addprefix --liberty ,$(call STRIP_VIEW_LIBS,typ))

ASYNC_SAMPLES_HELP = echo "Asynchronous samples, under build/async_samples:"; \
	echo "  make check-async-samples   every flop that samples a reset or another domain's signal must be a synchronizer's first stage (release 1.3 and two-lane RTL)"; \
	echo "  make check-async-samples-selftest   the same check on the 1.2 RTL, where it must fail at the register file's clocked reset"

.PHONY: check-async-samples check-async-samples-selftest

# Judge every copy, then fail if any failed
check-async-samples: $(ASYNC_SAMPLES_RTL)
	@failed=0; \
	for run in $(ASYNC_SAMPLES_RUNS); do \
		copy=$${run%%:*}; \
		design=$${run#*:}; \
		$(ASYNC_SAMPLES) --design $$design --copy $$copy --work $(ASYNC_SAMPLES_WORK)/$$(basename $$copy) || failed=1; \
	done; \
	exit $$failed

# Copy the 1.2 RTL without the repair, into the folder that the corner-case bench's runs use too
ASYNC_SAMPLES_BAD = build/repair/pre4
ASYNC_SAMPLES_BAD_LOG = $(ASYNC_SAMPLES_WORK)/selftest.log

# Require the check to finish with a failure that names the register file's clocked reset
check-async-samples-selftest:
	@mkdir -p $(ASYNC_SAMPLES_BAD) $(ASYNC_SAMPLES_WORK)
	@$(call RELEASE_RTL,$(ASYNC_SAMPLES_BAD),$(ECO2_PATCHES),check-async-samples-selftest)
	@status=0; \
	$(ASYNC_SAMPLES) --design designs/scd_eco2.json --copy $(ASYNC_SAMPLES_BAD) --work $(ASYNC_SAMPLES_WORK)/selftest \
		>$(ASYNC_SAMPLES_BAD_LOG) 2>&1 || status=$$?; \
	cat $(ASYNC_SAMPLES_BAD_LOG); \
	if [ $$status -eq 0 ]; then \
		echo "check-async-samples-selftest: FAIL, the check passed the 1.2 RTL"; exit 1; \
	fi; \
	if ! grep -q '^ASYNC SAMPLES FAIL' $(ASYNC_SAMPLES_BAD_LOG); then \
		echo "check-async-samples-selftest: FAIL, the check stopped before its verdict"; exit 1; \
	fi; \
	if ! grep -q '^VIOLATION u_axi_regs.aclk_running_q ' $(ASYNC_SAMPLES_BAD_LOG); then \
		echo "check-async-samples-selftest: FAIL, u_axi_regs.aclk_running_q is not among the violations"; exit 1; \
	fi; \
	echo "check-async-samples-selftest: pass, the check fails the 1.2 RTL at u_axi_regs.aclk_running_q"
