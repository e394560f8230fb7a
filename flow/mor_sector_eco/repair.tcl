# ECO of the sector partition: timing repair at the slow and fast corners,
# on global routes after the edit, or on extracted wires after routing

source $::env(MOR_ROOT)/flow/mor_sector_eco/common.tcl

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILES)
read_liberty -corner fast $::env(FAST_LIB_FILES)

read_db $::env(ECO_DATABASE_IN)
source $::env(MOR_ROOT)/flow/common/tie_padding.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MOR_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

# fill and decap out of the way, for the routing step to put back
set taken [take_fill]
set out [open $::env(ECO_FILL) w]
foreach file $::env(ECO_FILL_IN) {
  set in [open $file]
  puts -nonewline $out [read $in]
  close $in
}
foreach item $taken { puts $out $item }
close $out

# parasitics
# After the edit the changed nets get global routes and every net is
# estimated from its routes. After routing, each corner's extracted wires
# are read, as sign-off extracts them.
if {$::env(ECO_PARASITICS) eq "extracted"} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef }
} else {
  puts "nets routed: [reroute_nets]"
  estimate_parasitics -global_routing
}
report_slack "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair may change the new gates and the nets that the ECO changed, and
# size the gates that drive those nets. Every other cell and net is held as
# it was, the clock tree and the registers among them, so the tree keeps its
# cells and sinks. Spare gates keep their size and place.
set free_nets {}
foreach file $::env(ECO_NETS_IN) {
  set in [open $file]
  foreach name [split [string trim [read $in]] \n] { dict set free_nets $name 1 }
  close $in
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $free_nets [$net getName]]} { set driver 1 }
  }
  if {$driver && ![[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
# Repair shifts neighbours to make room for its buffers, dont_touch or not,
# so the held cells are locked as well.
set locked {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked [$inst getName]
}

# repair
set pins_before [net_pins]
set places_before [instance_places]
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -match_cell_footprint -verbose {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose {*}$::env(ECO_REPAIR_ARGS)
foreach object $held { $object setDoNotTouch 0 }
unlock $locked

# New and resized cells are legalized, every other cell stays.
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  }
}
set faults [legalize_cells $movable]
if {$faults} { error "repair.tcl: $faults placement faults after legalization" }

set out [open $::env(ECO_LIST) w]
set counts {added 0 removed 0 resized 0}
dict for {name item} $places_before {
  if {[$block findInst $name] ne "NULL"} continue
  puts $out "removed $name [lindex $item 0]"
  dict incr counts removed
}
foreach inst $movable {
  set name [$inst getName]
  if {[dict exists $places_before $name]} {
    puts $out "resized $name [lindex [dict get $places_before $name] 0] [[$inst getMaster] getName]"
    dict incr counts resized
  } else {
    puts $out "added $name [[$inst getMaster] getName]"
    dict incr counts added
  }
}
close $out
puts "repair: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized"

# changed nets, routed globally again
set changed [write_changed_nets $pins_before $::env(ECO_NETS)]
set in [open $::env(ECO_NETS)]
set names [split [string trim [read $in]] \n]
close $in
puts "nets changed by repair: $changed, routed: [reroute_nets $names]"
estimate_parasitics -global_routing
report_slack "after repair, on global routes"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3

write_db $::env(ECO_DATABASE)
