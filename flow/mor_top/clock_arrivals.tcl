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
    arrival_summary "$clock flops" $pins
  }
  set sram_clocks {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
    if {[regexp {/clk[01]$} [get_full_name $pin]]} { lappend sram_clocks $pin }
  }
  arrival_summary "SRAM clk0 and clk1" $sram_clocks
  arrival_summary "partition clk pins" [get_pins u_sector*/clk]
  arrival_summary "partition registers" [get_pins u_sector*/clk] $insertion
}
