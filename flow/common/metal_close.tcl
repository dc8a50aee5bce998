# Timing check of a metal-only patch

# The changed nets' wires are taken from the routing session's DEF into the patched database,
# which is then timed on each corner's own extraction, as the level's 1.1 stage read it.
# Nothing is repaired: a metal-only patch may add no cell, so a miss here sends the patch back
# to another choice of spare cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco2_patched.odb 5_0_eco2_start.sdc

set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take the ECO reports and the patch procedures
source $::env(PROJECT_ROOT)/flow/common/source_procs.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_steps.tcl
source $::env(PROJECT_ROOT)/flow/common/metal_check.tcl
source $::env(PROJECT_ROOT)/flow/common/metal_eco.tcl

# Take the changed nets' wires
metal_take_routes

# Time the patched level on each corner's wires, extracted as its 1.1 stage did
if {$::env(DESIGN_NAME) eq "scd_strip"} {
    source_procs $::env(PROJECT_ROOT)/flow/scd_strip/close.tcl
    extract_corners eco2
} else {
    source_procs $::env(PROJECT_ROOT)/flow/scd/eco1.tcl
    source $::env(PROJECT_ROOT)/flow/scd/extract.tcl
    extract_route 5_6_eco2
    read_corners 5_6_eco2
}
report_eco_state "1.2 $::env(DESIGN_NAME)"
metal_report_nets $::env(RESULTS_DIR)/5_1_eco2_changed.txt

# Check antennas and routing, then write the level
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
