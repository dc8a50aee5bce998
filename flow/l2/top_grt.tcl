# Release 2.0 top steps before global routing

# Put the antenna diodes at the strip boundary as 1.0 does
source $::env(PROJECT_ROOT)/flow/scd/antenna_diodes.tcl

# Keep the spare outputs reachable
source $::env(PROJECT_ROOT)/flow/l2/spare_pins.tcl
if {[block_spare_outputs [ord::get_db_block]] == 0} {
    error "top_grt: no spare output pin found"
}
