# Release 2.0 strip region release, pin cells and input pin diodes

# Release the regions and set the pin cells as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd_strip/release_regions.tcl

# Add a diode beside each input pin that the top drives
# 1.1 added these by ECO after a stricter antenna deck found a gate behind a strip input pin;
# here they go in with the design, once the pin cells have their places. The clock and the
# hand-off inputs from the neighbouring strips get none, as in 1.1.
set ::block [ord::get_db_block]
if {![namespace exists eco_cells]} {
    source $::env(PROJECT_ROOT)/flow/common/eco_cells.tcl
}
set diodes [add_input_diodes {hn_* hs_*}]
if {$diodes == 0} {
    error "strip_release: no input pin diode added"
}
