# mor_top ECO: timing of the frozen routed top at the ECO partition's views

# The top's own wires are unchanged, so the frozen layout's extracted SPEF
# per corner stands. A repair is written only where these views need one:
# the script stops with the endpoints that fail, and otherwise writes the
# top's database unchanged as the ECO's DEF.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(MOR_SRAM_LIB)
  read_liberty -corner $corner $::env(ECO_SECTOR_VIEWS)/mor_sector_$corner.lib
}
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(MOR_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# setup and hold at both corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins u_sector*/*] -digits 3
report_checks -path_delay min -through [get_pins u_sector*/*] -digits 3

set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
puts "eco: $setup_misses setup and $hold_misses hold endpoints fail at the ECO views"
if {$setup_misses || $hold_misses} {
  error "eco: the top needs a repair at the ECO views"
}

write_def $::env(ECO_DEF)
