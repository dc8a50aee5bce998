# Release 2.0 top step after global routing: count the antenna violations, repair none
# The repair after the global route (flow/scd/repair_antennas.tcl, as the 1.0 and 1.3 tops run
# it) stopped the 2.0 top's global route stage in its own incremental route on congestion in
# the west column beside strip 0 (GRT-0232), with jumpers and diodes or with diodes alone
# (runs/top-l2-02). The 2.0 top leaves the violations to the antenna stage after the ECO
# (flow/scd/route_antennas.tcl), which puts diodes on the detailed routes and routes their nets
# again with the detailed router alone. This step only counts them.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antenna nets after the global route, left to the antenna stage: $antenna_nets"
