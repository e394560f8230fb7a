# Clock arrivals at the top's registers, the SRAM clock pins and the
# partitions' clock pins, for the clock tree's balance

# A partition's registers see its clock pin's arrival plus the insertion
# delay inside it, which its view states as max_clock_tree_path. The first
# value of that table (the sharpest input edge) is taken.
proc view_insertion_delay {liberty} {
  set in [open $liberty]
  set text [read $in]
  close $in
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> delay]} {
    error "clock_arrivals: no max_clock_tree_path in $liberty"
  }
  return $delay
}

proc arrival_summary {name pins {offset 0.0}} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals [expr {$arrival + $offset}]
  }
  if {[llength $arrivals] == 0} {
    puts [format "%-28s no arrival" $name]
    return
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-28s %5d pins  %.3f to %.3f ns, mean %.3f ns" $name [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
  return $mean
}

# Arrivals by unit (the first part of the register's name), and the port
# registers' earliest and latest against the mean of every clk flop
proc report_arrival_groups {pins mean} {
  set groups [dict create]
  foreach pin $pins {
    set unit [lindex [split [get_full_name $pin] .] 0]
    if {[string match *\$* $unit] || [string match */* $unit]} { set unit "top" }
    dict lappend groups $unit $pin
  }
  foreach unit [lsort [dict keys $groups]] {
    arrival_summary "  $unit" [dict get $groups $unit]
  }

  set port_pins {}
  set registers {}
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode|rst_n|cfg_rst_n)} [get_full_name $port]]} { lappend data_inputs $port }
  }
  foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    lappend registers [get_full_name [get_cells -of_objects $start]]
  }
  foreach register [lsort -unique $registers] {
    set pin [get_pins -quiet $register/CLK]
    if {[llength $pin] && [lsearch -exact $pins $pin] >= 0} { lappend port_pins $pin }
  }
  set early ""
  set late ""
  foreach pin [lsort -unique $port_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
    if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
  }
  if {$early eq ""} {
    puts "port registers: none found"
    return
  }
  puts [format "port registers %d, earliest %.3f ns (%s), latest %.3f ns (%s), port skew %.3f ns" \
    [llength [lsort -unique $port_pins]] {*}$early {*}$late \
    [expr {max($mean - [lindex $early 0], [lindex $late 0] - $mean)}]]
}

proc report_clock_arrivals {sector_liberty} {
  set insertion [view_insertion_delay $sector_liberty]
  puts "clock arrivals at the slowest corner loaded"
  foreach clock {clk cfg_clk} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set name [get_full_name $pin]
      if {[string match */CLK $name] && [string match *df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
    set mean [arrival_summary "$clock flops" $pins]
    if {$clock eq "clk"} {
      set clk_pins $pins
      set clk_mean $mean
    }
  }
  report_arrival_groups $clk_pins $clk_mean
  set sram_clocks {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
    if {[regexp {/clk[01]$} [get_full_name $pin]]} { lappend sram_clocks $pin }
  }
  arrival_summary "SRAM clk0 and clk1" $sram_clocks
  arrival_summary "partition clk pins" [get_pins u_sector*/clk]
  arrival_summary "partition registers" [get_pins u_sector*/clk] $insertion
}
