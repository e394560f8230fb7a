# mor_sector timing at placement, slow corner, ideal clock

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MOR_ROOT)/constraints/mor_sector.flow.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# summary
puts "wns [format %.3f [worst_slack -max]]"
puts "tns [format %.3f [total_negative_slack -max]]"
puts "hold wns [format %.3f [worst_slack -min]]"
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "violating endpoints [llength $failing]"

# The 2000 worst endpoints grouped by the RTL register they belong to, with
# the worst slack and the register that its path starts from, to show which
# pipeline stage is too deep.
proc register_of {pin} {
  if {[$pin is_top_level_port]} { return [get_full_name $pin] }
  set name [get_full_name [$pin instance]]
  regsub {(\[\d+\])*\$.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  return $name
}
set groups {}
foreach path [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 2000] {
  set end [register_of [$path pin]]
  set start [register_of [$path startpoint]]
  set slack [$path slack]
  if {![dict exists $groups $end]} {
    dict set groups $end [list $slack $start 1 [$path pin]]
  } else {
    dict set groups $end [lreplace [dict get $groups $end] 2 2 [expr {[lindex [dict get $groups $end] 2] + 1}]]
  }
}
puts "\nworst endpoints by register"
puts [format "%-28s %8s %6s  %s" register slack count "worst path from"]
foreach {end values} [lsort -stride 2 -index {1 0} -real $groups] {
  lassign $values slack start count
  puts [format "%-28s %8.3f %6d  %s" $end [sta::time_sta_ui $slack] $count $start]
}

# worst path into each of the eight worst registers
foreach {end values} [lrange [lsort -stride 2 -index {1 0} -real $groups] 0 15] {
  puts "\n== $end"
  report_checks -path_delay max -to [lindex $values 3] -fields {slew cap fanout} -digits 3
}

# worst hold paths
report_checks -path_delay min -group_path_count 3 -digits 3
