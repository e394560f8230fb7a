# mor_top timing of a stage after the clock tree, at one corner and in one
# mode: REPORT_DATABASE, REPORT_CORNER (slow, typical or fast), REPORT_SDC,
# REPORT_PARASITICS (placement, global_routing or extracted) and, when
# extracted, REPORT_SPEF

set corner $::env(REPORT_CORNER)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set sector_liberty $::env(MOR_SECTOR_VIEWS)/mor_sector_$corner.lib
read_liberty $cells/[dict get $libraries $corner]
read_liberty $::env(MOR_SRAM_LIB)
read_liberty $sector_liberty
read_db $::env(REPORT_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Routed wires are extracted with the kit's rules for the corner: maximum RC
# at the slow corner, minimum at the fast one.
set rc {slow max typical nom fast min}
switch $::env(REPORT_PARASITICS) {
  extracted {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc $corner].calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(REPORT_SPEF)
    read_spef $::env(REPORT_SPEF)
  }
  default {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -$::env(REPORT_PARASITICS)
  }
}

# summary
puts "corner $corner"
puts "wns [format %.3f [worst_slack -max]]"
puts "tns [format %.3f [total_negative_slack -max]]"
puts "hold wns [format %.3f [worst_slack -min]]"
puts "hold tns [format %.3f [total_negative_slack -min]]"
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "setup violating endpoints [llength $failing]"
set failing [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "hold violating endpoints [llength $failing]"

# clock tree
source $::env(MOR_TOP_FLOW)/clock_arrivals.tcl
report_clock_arrivals $sector_liberty
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew worst %.3f ns at %s" $worst_slew $worst_pin]
report_clock_skew -digits 3

# limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
