# Strip timing after the clock tree

# Budget ports from the built tree
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/scd_strip.sdc

# Repair setup and hold, then legalize and connect the new cells
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
