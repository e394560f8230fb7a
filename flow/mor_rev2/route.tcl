# Release 2.0: routes of the changed nets, antenna repair and fill, at
# either level

source $::env(MOR_ROOT)/flow/mor_sector_eco/common.tcl

read_db $::env(REV2_DATABASE_IN)
set block [ord::get_db_block]

# layers and adjustments of the level's own global route
source $::env(PRE_GLOBAL_ROUTE_TCL)

set fill_prefix "REV2_[file rootname [file tail $::env(REV2_DATABASE)]]_FILL"

# global routes and antennas
# Diodes need free sites, so the global routes are repaired before the fill
# goes back.
puts "nets routed: [reroute_nets]"
set locked [lock_placed]
repair_antennas -ratio_margin 30
unlock $locked
check_placement -verbose

# fill as it was, where it still fits
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set in [open $::env(REV2_FILL)]
set taken [split [string trim [read $in]] \n]
close $in
puts "fill and decap cells put back: [restore_fill $taken ${fill_prefix}_0_] of [llength $taken]"
check_placement -verbose

# detailed route
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/rev2_route_drc.rpt]
detailed_route {*}$route_args

for {set round 1} {$round <= 5} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/rev2_antennas_$round.log]
  puts "antenna round $round: $violations violations"
  if {$violations == 0} break
  set taken [take_fill]
  source $::env(MOR_ROOT)/flow/common/tie_padding.tcl
  set locked [lock_placed]
  repair_antennas -ratio_margin 30
  unlock $locked
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  restore_fill $taken ${fill_prefix}_${round}_
  detailed_route {*}$route_args
}
if {[check_antennas] != 0} { error "route.tcl: antenna violations remain after five rounds" }

write_db $::env(REV2_DATABASE)
