# Antenna repair after global routing
# A margin of 30% covers the difference between the router's wires and the final ones.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
