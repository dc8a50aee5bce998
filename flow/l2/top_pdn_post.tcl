# Release 2.0 top steps after the grid generator
# The north band's twin straps, then the 1.0 supply pins.
source $::env(PROJECT_ROOT)/flow/l2/top_band_straps.tcl
source $::env(PROJECT_ROOT)/flow/scd/pdn_pins.tcl
