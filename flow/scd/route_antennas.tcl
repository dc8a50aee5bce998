# Top antenna repair on the detailed routes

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
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_antennas_$round.rpt -verbose 1
    set remaining [check_antennas]
    puts [format "Antenna round %d: %d nets before, %d after, %d s" \
        $round $antenna_nets $remaining [expr {[clock seconds] - $start}]]
    if {$remaining >= $antenna_nets} {
        break
    }
    set antenna_nets $remaining
}
