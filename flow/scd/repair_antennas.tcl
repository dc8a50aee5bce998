# Top antenna repair after global routing

# Repair with a margin on the ratio, then check the new diodes' places and supplies
# The margin leaves room for the detailed router's wires, which run longer than the guides.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
