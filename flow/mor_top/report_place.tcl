# mor_top timing of the placed design, by path group, on estimated wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set summary [open $report_dir/mor_top_place_timing.txt w]

proc note {text} {
  upvar summary summary
  puts $summary $text
  puts $text
}

# Reports the worst setup path of a group into its own file and a line of
# the summary. A group that matches no path fails the report, so a renamed
# instance cannot drop a group silently.
proc path_group {name args} {
  upvar summary summary report_dir report_dir
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} { error "report_place: path group $name matches no path" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  note [format "%-28s %8.3f  %s -> %s" $name $slack $start $end]
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew capacitance fanout} -digits 3 {*}$args > $report_dir/mor_top_place_$name.txt
}

# worst slack and the sum of the negative ones, over every endpoint
proc slack_summary {delay} {
  set worst 1e30
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} { set worst [get_property [lindex $paths 0] slack] }
  return [list $worst $total]
}

note "setup at the slow corner, hold at the fast corner, placement estimates"
note [format "setup WNS %.3f ns, TNS %.3f ns" {*}[slack_summary max]]
note [format "hold WNS %.3f ns, TNS %.3f ns" {*}[slack_summary min]]
note ""

# path groups
set sector_outputs [get_pins -of_objects [get_cells u_sector*] -filter "direction == output"]
set sram_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set sram_outputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
set sort_registers [get_cells -hierarchical -filter "is_sequential == true" *sort*]

note [format "%-28s %8s  %s" group slack path]
path_group worst
path_group link_input -from [get_ports sl*]
path_group partition_to_sram -through $sector_outputs -to $sram_inputs
path_group sram_to_capture -through $sram_outputs
path_group sort_stages -from $sort_registers -to $sort_registers
path_group result_output -to [get_ports res_*]
path_group register_port_in -from [get_ports cfg_*]
path_group register_port_out -to [get_ports cfg_*]
path_group register_port_core -from [get_clocks cfg_clk] -to [get_clocks clk]
note ""

# SRAM read data loads
# A dout pin may drive at most 27.6 fF, so its capture register must sit
# close to it. The distance is the Manhattan length from the pin to each load.
note "SRAM dout pins: load (fF) and farthest load (um)"
set worst_load 0.0
set worst_distance 0.0
foreach pin $sram_outputs {
  set net [get_nets -of_objects $pin]
  set load [expr {[get_property $net capacitance] * 1e3}]
  set pin_db [sta::sta_to_db_pin $pin]
  lassign [$pin_db getAvgXY] found pin_x pin_y
  set farthest 0.0
  foreach iterm [[$pin_db getNet] getITerms] {
    if {$iterm eq $pin_db} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set farthest [expr {max($farthest, $distance)}]
  }
  set worst_load [expr {max($worst_load, $load)}]
  set worst_distance [expr {max($worst_distance, $farthest)}]
}
note [format "worst load %.1f fF, farthest load %.1f um, over %d pins" $worst_load $worst_distance [llength $sram_outputs]]
note ""

# electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/mor_top_place_electrical.txt
note "electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
report_design_area
close $summary
