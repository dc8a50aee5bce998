# Release 2.0 step after a detailed route: take the spare outputs' obstructions out again
source $::env(PROJECT_ROOT)/flow/l2/spare_pins.tcl
release_spare_outputs [ord::get_db_block]
