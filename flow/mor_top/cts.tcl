# mor_top after the clock tree: port budgets against the tree, then repair

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here. The
# flow no longer knows SDC_FILE at this step.
set ::clock_tree_built 1
read_sdc $::env(MOR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pins
# The tree builder clocked the partitions' pins early for the insertion
# delay of their views: by the global route's estimate their registers ran
# 0.52 ns ahead of the top's flops at ss. A clkbuf_16 in front of each pin
# brings them to 0.14 ns ahead at ss and 0.15 ns at ff, with 0.18 ns of
# slew at the pin at ss, where a clkbuf_4 left 0.48 ns.
foreach sector [get_cells u_sector*] {
  set name [get_full_name $sector]
  set inst [[ord::get_db_block] findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $name/clk] \
    -location [list [expr {$x / 1000.0 - 10.0}] [expr {$y / 1000.0}]] -buffer_name ${name}_clock_delay -net_name ${name}_clock]
  set_dont_touch $buffer
}
detailed_placement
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
