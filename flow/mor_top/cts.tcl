# mor_top after the clock tree: port budgets against the tree, then repair

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here. The
# flow no longer knows SDC_FILE at this step.
set ::clock_tree_built 1
read_sdc $::env(MOR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree as built
source $::env(MOR_TOP_FLOW)/clock_arrivals.tcl
report_clock_arrivals $::env(MOR_SECTOR_SLOW_LIB)
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# after repair
report_clock_arrivals $::env(MOR_SECTOR_SLOW_LIB)
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
