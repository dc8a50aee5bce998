# Release 1.3 checks and gate-level simulations

# Chain lengths of the 1.2 strip and the 1.3 top
# The strip is 1.2's, so its chains keep the 1.1 lengths. The top's four chains are those of the
# 1.3 top's stitch report, its 2,766 scanned clk flops dealt into three and its 241 on the AXI clock.
ECO3_STRIP_EXPECT ?= 0=912 1=912 2=914 3=920 4=926 5=917 6=914 7=909
ECO3_TOP_EXPECT ?= 32=922 33=922 34=922 35=241

# Expect the 1.2 identification, which 1.3 keeps
ECO3_IDCODE_EXPECT ?= 25CD0001
ECO3_ID_EXPECT ?= 5CD00204

# Define the 1.3 targets on the copy of the 1.2 strip and the laid-out top
include flow/common/release_checks.mk
$(eval $(call release_checks,eco3,ECO3))
