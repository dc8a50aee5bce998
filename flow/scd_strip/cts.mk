# Strip clock tree settings

# Keep every tree net within the kit's fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300

# Budget ports from the built tree before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scd_strip/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
