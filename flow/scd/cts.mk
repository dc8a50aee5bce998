# Top clock tree settings

# Build trees within the kit's fanout limit of 8
# CTS_ARGS replaces the flow's own tree arguments, so the cluster size and buffer distance
# stand here as flags; the trunk hook adds the nets to build. Only the trunk carries a
# non-default rule: global routing dropped the builder's own rule on the loader's gated
# roots in the crowded rows under the sun tables.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 200 -apply_ndr none

# Split the clock into trunk, sun tables and registers ahead of the tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scd/clock_trunk.tcl

# Balance the branches and budget ports from the built tree before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scd/post_cts.tcl
export SCD_SDC = $(PROJECT_ROOT)/constraints/scd.sdc

# Repair hold with a small margin at both corners
export HOLD_SLACK_MARGIN = 0.05
