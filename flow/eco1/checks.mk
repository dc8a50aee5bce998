# Release 1.1 checks and gate-level simulations

# Define the 1.1 targets
# The chain lengths come from each netlist's own trace, and the bench's identification is that
# of releases 1.0 and 1.1.
include flow/common/release_checks.mk
$(eval $(call release_checks,eco1,ECO1))
