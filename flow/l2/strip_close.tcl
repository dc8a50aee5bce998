# Release 2.0 strip closing round

# Run the 1.0 closing round with the scan hops padded after each of its hold repairs
# The scan hops are left out of each repair and padded after it (flow/l2/scan_repair.tcl).
# The 1.0 script repairs hold with the resizer on each corner's wires, then legalizes, routes and
# extracts the changes; the delay cells added here join those changes.
source $::env(PROJECT_ROOT)/flow/l2/scan_repair.tcl
source $::env(PROJECT_ROOT)/flow/scd_strip/close.tcl

# Clear the spare outputs that the routes left under other nets, then write the result again
# The ECO's and this round's detailed routes run inside the 1.0 scripts, so the spare outputs
# are cleared once, after the last of them: each covered pin's Metal1 shapes get Metal2
# obstructions, the covering nets are routed again around them, and the obstructions go.
source $::env(PROJECT_ROOT)/flow/l2/spare_pins.tcl
clear_spare_outputs [ord::get_db_block] $::env(REPORTS_DIR)/5_close_spare_drc.rpt
if {![design_is_routed]} {
    error "Design has unrouted nets after the spare outputs were cleared."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
