# Strip synthesis settings

# Keep module names on cells
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Map for delay and drop the mapper's buffers
# The area script of this ABC release maps for delay and closes the datapath at 8.333 ns, where the
# default script leaves it about a nanosecond short.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
