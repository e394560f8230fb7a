# Setup slack at ss of every register of both levels, timed flat, before and
# with each register's output net loaded to its limit (scripts/spare_survey.py
# writes the loads). A path crosses one register output net only, so loading
# them all at once gives each register's own slack with its own tap.
#
# set_load takes the place of the net's extracted wire capacitance as one
# lumped capacitance at the driver. The base figures are read with the
# extracted wires.

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

read_liberty $::env(SURVEY_CELL_LIB)
read_liberty $::env(SURVEY_SRAM_LIB)
read_verilog $::env(SURVEY_SECTOR_NETLIST)
read_verilog $::env(SURVEY_TOP_NETLIST)
link_design mor_top

set sectors [lsort [lmap cell [get_cells -filter "ref_name == mor_sector" *] { get_full_name $cell }]]
if {[llength $sectors] != 4} {
  fail "[llength $sectors] instances of mor_sector, not 4"
}
read_spef $::env(SURVEY_TOP_SPEF)
foreach sector $sectors {
  read_spef -path $sector $::env(SURVEY_SECTOR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SURVEY_SDC)
set_propagated_clock [all_clocks]
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the registers: level, instance prefix, name, pin, net, wire (fF), limit load (fF)
set registers {}
foreach {level file prefixes} [list mor_top $::env(SURVEY_TOP_LOADS) {{}} \
                                    mor_sector $::env(SURVEY_SECTOR_LOADS) [lmap s $sectors {string cat $s /}]] {
  set handle [open $file]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[llength $line] != 5} {
      fail "$file: a line is not read: $line"
      continue
    }
    lassign $line name pin net wire target
    foreach prefix $prefixes {
      lappend registers [list $level [string trimright $prefix /] $prefix$name $pin $prefix$net $target]
    }
    incr count
  }
  close $handle
  if {$count == 0} {
    fail "$file lists no register"
  }
}

proc pin_slack {pin} {
  set value [get_property $pin slack_max]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

set base {}
foreach register $registers {
  lassign $register level instance name pin net target
  set object [get_pins -quiet [escaped $name/$pin]]
  if {[llength $object] != 1} {
    fail "no pin $name/$pin"
    lappend base none
    continue
  }
  lappend base [pin_slack $object]
}
puts [format "spare_setup: %d registers, worst setup slack %.3f ns with the extracted wires" \
  [llength $registers] [worst_slack -max]]

foreach register $registers {
  lassign $register level instance name pin net target
  set object [get_nets -quiet [escaped $net]]
  if {[llength $object] != 1} {
    fail "no net $net"
    continue
  }
  set_load [expr {$target / 1000.0}] $object
}
puts [format "spare_setup: worst setup slack %.3f ns with every register net at its limit" [worst_slack -max]]

set out [open $::env(SURVEY_SLACKS) w]
puts $out "# level instance register base_slack_ns loaded_slack_ns (ss, function mode, flat)"
foreach register $registers before $base {
  lassign $register level instance name pin net target
  set object [get_pins -quiet [escaped $name/$pin]]
  set after [expr {[llength $object] == 1 ? [pin_slack $object] : "none"}]
  set local [expr {$instance eq "" ? $name : [string range $name [string length $instance/] end]}]
  puts $out "$level [expr {$instance eq {} ? {-} : $instance}] $local $before $after"
}
if {$failures == 0} {
  puts $out "end"
}
close $out
if {$failures} {
  puts "spare_setup: $failures failures"
  exit 1
}
puts "spare_setup: slacks written to $::env(SURVEY_SLACKS)"
