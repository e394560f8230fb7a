# Antenna repair on the global routes

# The margin leaves room for the detailed routes, which run longer than the
# global ones, so that few nets break the rule again after detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
