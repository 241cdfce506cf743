# Antenna repair on the global routes

# Repair with a margin below the rules
# The routes still change in detailed routing, so the repair aims below the limit by a margin.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
