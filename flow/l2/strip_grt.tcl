# Release 2.0 strip steps before global routing

# Set the strip's layer reserve as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd_strip/fastroute.tcl

# Keep the spare outputs reachable
source $::env(PROJECT_ROOT)/flow/l2/spare_pins.tcl
if {[block_spare_outputs [ord::get_db_block]] == 0} {
    error "strip_grt: no spare output pin found"
}
