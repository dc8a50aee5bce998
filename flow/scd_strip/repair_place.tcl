# Strip setup repair after placement

# Show setup before repair
report_worst_slack -max -digits 3
report_tns -digits 2

# Repair setup on placement wires before legalization
# The tree comes later, so setup is repaired here with placement estimates, and hold waits
# for the tree.
repair_timing_helper -setup -skip_last_gasp

# Show setup after repair
report_worst_slack -max -digits 3
report_tns -digits 2
