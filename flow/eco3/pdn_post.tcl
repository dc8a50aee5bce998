# Release 1.3 top steps after the grid generator
# The north band's rows and rails in segments of one strap pitch, then the 1.0 supply pins.
source $::env(PROJECT_ROOT)/flow/eco3/band_cuts.tcl
source $::env(PROJECT_ROOT)/flow/scd/pdn_pins.tcl
