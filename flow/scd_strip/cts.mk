# Strip clock tree settings

# Build the tree
# Leaves take at most 8 sinks, the kit's fanout limit, and the root buffers every 300 um along
# the strip. The banks' own clock delay is left out of the balancing: with it, the builder
# put the clock gates on the banks' tree and delayed the free registers by twelve buffers, so
# the gated registers came 1.1 ns early and scan hold misses could not be repaired.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 300 -no_insertion_delay

# Budget ports from the built tree before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scd_strip/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
