# Release 2.0 step before a detailed route: hold other nets' Metal2 off the spare outputs
source $::env(PROJECT_ROOT)/flow/l2/spare_pins.tcl
if {[hold_spare_outputs [ord::get_db_block]] == 0} {
    error "drt_hold: no spare output pin found"
}
