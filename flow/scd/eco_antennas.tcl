# Top antenna repair after the closing ECO's global route

# Repair with a wider margin on the ratio than the first route's, then check the diodes
# The ECO'd top of runs/top-eco-01, repaired at a margin of 20%, kept 131 nets over the rule
# after its detailed route (worst 253 against 200): the router's wires ran longer on the upper
# layers than the guides. The flow's repair after detailed routing stays out, since its
# reroute stalled on the top.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
