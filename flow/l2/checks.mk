# Release 2.0 checks and gate-level simulations

# Chain lengths of the two-lane strip and top
# The strip's eight chains share its 6,949 flops, spare flops included, as the stitching deals them.
L2_STRIP_EXPECT ?= 0=869 1=869 2=869 3=869 4=869 5=869 6=869 7=866
# The top's own four chains, as its stitching deals its 2,114 scanned flops and its 240 on the
# AXI clock (the stitch report of the 2.0 top's placement)
L2_TOP_EXPECT ?= 32=705 33=705 34=704 35=240

# Expect the 2.0 identification
L2_IDCODE_EXPECT ?= 35CD0001
L2_ID_EXPECT ?= 5CD00302

# Define the 2.0 targets on the closed strip and the ECO'd top, with the release recipes of flow/common/release_checks.mk
L2_STRIP_RESULTS ?= $(L2_STRIP_ECO_RESULTS)
# The hand-off depth check reads the strip's ports from its synthesized netlist, whose widths
# are numbers where the RTL's follow the lane count
L2_STRIP_SOURCE ?= $(L2_STRIP_BASE)/1_2_yosys.v
L2_TOP_RESULTS ?= $(L2_TOP_ECO)
$(eval $(call release_checks,l2,L2))

# Check that each spare gate's open output is free of other nets' Metal1, Via1 and Metal2 at
# both levels, as a later metal-only patch needs it
.PHONY: check-spare-access-l2
check-spare-access-l2:
	SPARE_ODB=$(L2_STRIP_RESULTS)/6_final.odb openroad -no_init -exit -threads 1 scripts/spare_access.tcl
	SPARE_ODB=$(L2_TOP_RESULTS)/6_final.odb openroad -no_init -exit -threads 1 scripts/spare_access.tcl
