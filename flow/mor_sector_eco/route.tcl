# ECO of the sector partition: routes of the changed nets, antenna repair
# and fill

source $::env(MOR_ROOT)/flow/mor_sector_eco/common.tcl

read_db $::env(ECO_DATABASE_IN)
source $::env(MOR_ROOT)/flow/common/tie_padding.tcl
set block [ord::get_db_block]

# New fill is named after the step, so that no name repeats in a later one.
set fill_prefix "ECO_[file rootname [file tail $::env(ECO_DATABASE)]]_FILL"

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2

# global routes and antennas
# Diodes need free sites, so the global routes are repaired before the fill
# goes back.
puts "nets routed: [reroute_nets]"
set locked [lock_placed]
repair_antennas -ratio_margin 30
unlock $locked
check_placement -verbose

# fill as it was, where it still fits
# Fill may abut a tie cell, as it does in the frozen layout, so the tie
# cells' padding is lifted while it goes back.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set in [open $::env(ECO_FILL)]
set taken [split [string trim [read $in]] \n]
close $in
puts "fill and decap cells put back: [restore_fill $taken ${fill_prefix}_0_] of [llength $taken]"
check_placement -verbose

# detailed route
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again. Each round takes
# the fill out for the diodes, puts it back and routes again.
for {set round 1} {$round <= 5} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]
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

write_db $::env(ECO_DATABASE)
