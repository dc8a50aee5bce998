# Top antenna repair on the detailed routes, in a session of its own

# The session loads the routed database without the global route
# In the detailed route's own session (the flow's hook after detailed routing) the router
# still held the global route's guides and routed every net again after the repair: on the
# top of runs/top-eco-04 that reroute began at 4,090 violations, stood at 88 after five
# iterations and over an hour, and did not end. Loaded from the routed database, the router
# routes only the nets whose wires the repair cleared, as in the trial on runs/top-eco-03.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_fixed.odb 5_1_grt.sdc

source $::env(PROJECT_ROOT)/flow/scd/route_procs.tcl

# Repair the nets that the router's antenna check finds, a round at a time
# The repair puts diodes beside the gates that break the rule and clears the wires of their
# nets alone. The detailed router then routes those nets again, with the few neighbours that
# the diodes disturb, and keeps every other wire. The rounds end when no net breaks the rule or
# when a round gains nothing. On the routed top of runs/top-eco-03, two rounds on four threads
# took 149 nets to 9 and then to none in six and a half minutes, with 191 diodes.
set antenna_rounds 4
set antenna_nets [check_antennas]
puts "Antenna nets after the detailed route: $antenna_nets"
for {set round 1} {$round <= $antenna_rounds && $antenna_nets > 0} {incr round} {
    set start [clock seconds]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    global_connect
    clear_listed_nets
    clear_rule_nets
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_antennas_$round.rpt -verbose 1
    set remaining [check_antennas]
    puts [format "Antenna round %d: %d nets before, %d after, %d s" \
        $round $antenna_nets $remaining [expr {[clock seconds] - $start}]]
    if {$remaining >= $antenna_nets} {
        break
    }
    set antenna_nets $remaining
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
