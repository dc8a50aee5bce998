# Top ECO's detailed route of the nets that the ECO changed, in a session of its own

# The ECO (flow/scd/eco.tcl, TOP_ECO_ROUTE = incremental) cleared the wires of the nets whose
# pins changed or whose cells moved or changed, and of the clock trunk's rule nets. Loaded from
# the database, the router routes only the nets without wires and keeps every other wire, as
# the antenna stage's route does (flow/scd/route_antennas.tcl). A pin that a try before this one
# left without access has its net cleared too (flow/scd/drt_retry.sh). The release's hooks
# around the detailed route hold the spare outputs free.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre.odb 5_1_grt.sdc

source $::env(PROJECT_ROOT)/flow/scd/route_procs.tcl
clear_listed_nets
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "ECO route: $unrouted signal and clock nets without wires"
source_env_var_if_exists PRE_DETAIL_ROUTE_TCL
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1
puts "ECO route: detailed route [expr {[clock seconds] - $start}] s"
source_env_var_if_exists POST_DETAIL_ROUTE_TCL
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
