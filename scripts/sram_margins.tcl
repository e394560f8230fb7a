# Timing margins at the SRAM pins of mor_top, one corner a session

set check $::env(MARGIN_CHECK)
set side [dict get {setup max hold min} $check]
set sram_cell sky130_sram_1kbyte_1rw1r_8x1024_8

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# inputs
foreach name {MARGIN_CELL_LIB MARGIN_SECTOR_LIB MARGIN_SRAM_LIB MARGIN_DATABASE MARGIN_SPEF MARGIN_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name: $::env($name) is missing"
  }
}
read_liberty $::env(MARGIN_CELL_LIB)
read_liberty $::env(MARGIN_SECTOR_LIB)
read_liberty $::env(MARGIN_SRAM_LIB)
read_db $::env(MARGIN_DATABASE)
set design [current_design]

# The SPEF must describe this database's top, or read_spef would leave most
# nets on their placement wires and still time.
set spef $::env(MARGIN_SPEF)
set handle [open $spef]
set header [read $handle 2000]
close $handle
if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> spef_design]} {
  fail "$spef has no *DESIGN line"
}
if {$spef_design ne $design} {
  fail "$spef describes $spef_design, not $design"
}
if {[file mtime $spef] < [file mtime $::env(MARGIN_DATABASE)]} {
  fail "$spef is older than $::env(MARGIN_DATABASE)"
}

# The SDC measures the port budgets from the tree's arrivals, so the wires
# are read before it. They are read again after it, as sign-off does,
# because a reduced net may keep the load that the SDC found.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Every driver with a load carries parasitics. Unused outputs, unloaded
# ports and tie cells are left out.
proc is_tie {pin} {
  string match sky130_fd_sc_hd__conb_* [get_property [get_property $pin instance] ref_name]
}

with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $listing]} {
  fail "cannot read report_parasitic_annotation"
}
set missing {}
foreach name [split $listing "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[is_tie $pin]} continue
  } else {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is not in $design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] nets with a load have no parasitics in $spef ([lrange $missing 0 4])"
}

# SRAM pins by class, with the tied ones apart
set srams [get_cells -filter "ref_name == $sram_cell" *]
if {[llength $srams] != 8} {
  fail "[llength $srams] instances of $sram_cell, not 8"
}

set classes {
  read {dout0 dout1}
  address {addr0 addr1}
  data_in {din0}
  write_enable {web0}
  chip_select {csb0 csb1}
  mask {wmask0}
}

proc is_tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $drivers] == 1 && [is_tie $drivers]}
}

set pins {}
set tied {}
foreach {class buses} $classes {
  dict set pins $class {}
  dict set tied $class {}
  foreach sram $srams {
    foreach bus $buses {
      foreach pin [get_pins [get_full_name $sram]/$bus*] {
        if {[is_tied $pin]} {
          dict lappend tied $class $pin
        } else {
          dict lappend pins $class $pin
        }
      }
    }
  }
  if {![llength [dict get $pins $class]] && ![llength [dict get $tied $class]]} {
    fail "no pins of class $class on the SRAMs"
  }
}

# One pin's line of a path report: {cap slew delay time edge}, cap empty on
# an input pin
proc path_line {text pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set number {(-?[0-9.]+)\s+}
  set pattern "^\\s*(?:$number)?$number$number${number}(\[v^\])\\s+[string map {. \\. [ \\[ ] \\] $ \\$} $name]\\s"
  if {![regexp -line $pattern $text -> cap slew delay time edge]} {
    fail "no line for $name in the path report"
  }
  list $cap $slew $delay $time $edge
}

# The library's own value of one arc, by report_dcalc at the pins' slews and
# loads in this session: {value pvt scale}
proc arc_value {from from_edge to to_edge} {
  global side
  with_output_to_variable text [list report_dcalc -$side -from $from -to $to -digits 4]
  set head "[get_property $from name] $from_edge -> [get_property $to name] $to_edge"
  set at [string first $head $text]
  if {$at < 0} {
    fail "report_dcalc gives no arc '$head' for [get_full_name $to]"
  }
  set section [string range $text $at end]
  set stop [string first ..... $section]
  if {$stop > 0} {
    set section [string range $section 0 $stop]
  }
  if {![regexp {(P = [0-9.]+ V = [0-9.]+ T = -?[0-9.]+)} $section -> pvt]
      || ![regexp {PVT scale factor = ([0-9.]+)} $section -> scale]
      || ![regexp {(?:Delay|Check) = (-?[0-9.]+)} $section -> value]} {
    fail "cannot read report_dcalc of '$head' for [get_full_name $to]"
  }
  list $value $pvt $scale
}

proc clock_pin {pin} {
  set port [dict get {dout0 clk0 dout1 clk1 addr0 clk0 addr1 clk1 din0 clk0 web0 clk0 csb0 clk0 csb1 clk1 wmask0 clk0} \
    [regsub {\[.*} [get_property $pin name] {}]]
  get_pins [get_full_name [get_property $pin instance]]/$port
}

# worst path of each class
set rows {}
set conditions {}
foreach {class buses} $classes {
  set timed [dict get $pins $class]
  if {![llength $timed]} {
    dict set rows $class [list [llength [dict get $tied $class]] tied]
    continue
  }

  if {$class eq "read"} {
    # Every dout pin must start a path that is checked.
    foreach pin $timed {
      if {![llength [find_timing_paths -path_delay $side -through $pin]]} {
        fail "no $check path from [get_full_name $pin]"
      }
    }
    set ends [find_timing_paths -path_delay $side -through $timed -group_path_count 10 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay $side -to $timed -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set reached [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
    if {[llength $reached] != [llength $timed]} {
      fail "$class: [llength $timed] SRAM pins, but $check paths end at [llength $reached] of them"
    }
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set endpoint [get_property $worst endpoint]

  if {$class eq "read"} {
    set names [lmap pin $timed { get_full_name $pin }]
    set pin ""
    foreach point [get_property $worst points] {
      if {[lsearch -exact $names [get_full_name [get_property $point pin]]] >= 0} {
        set pin [get_property $point pin]
      }
    }
    if {$pin eq ""} {
      fail "the worst read path to [get_full_name $endpoint] passes no dout pin"
    }
    set clock [clock_pin $pin]
    with_output_to_variable text [list report_checks -path_delay $side -through $pin -to $endpoint \
      -format full_clock_expanded -fields {slew cap} -digits 4]
    lassign [path_line $text $clock] - clock_slew - - clock_edge
    lassign [path_line $text $pin] load - as_timed - pin_edge
    set at_pin [format "%.1f fF" [expr {$load * 1000}]]
    lassign [arc_value $clock $clock_edge $pin $pin_edge] modelled pvt scale
    # Sign-off derates the SRAM's own delays, so the slack buys less of the
    # model's delay than of the path.
    set derate [expr {$as_timed / $modelled}]
    if {$check eq "setup"} {
      set limit [expr {$modelled + $slack / $derate}]
    } else {
      set limit [expr {$modelled - $slack / $derate}]
    }
  } else {
    set pin $endpoint
    set clock [clock_pin $pin]
    with_output_to_variable text [list report_checks -path_delay $side -to $pin \
      -format full_clock_expanded -fields {slew cap} -digits 4]
    lassign [path_line $text $clock] - clock_slew - - clock_edge
    lassign [path_line $text $pin] - pin_slew - - pin_edge
    set at_pin [format "%.3f ns" $pin_slew]
    if {![regexp -line "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time" $text -> library]} {
      fail "no library $check time in the path to [get_full_name $pin]"
    }
    set as_timed [expr {$check eq "setup" ? -$library : $library}]
    lassign [arc_value $clock $clock_edge $pin $pin_edge] modelled pvt scale
    if {abs($as_timed - $modelled) > 0.0005} {
      fail "$class: the path checks [format %.4f $as_timed] ns at [get_full_name $pin], the model [format %.4f $modelled] ns"
    }
    # A larger setup or hold requirement takes the same amount off the slack.
    set limit [expr {$modelled + $slack}]
  }
  dict set conditions "$pvt, PVT scale factor $scale" 1
  dict set rows $class [list [llength $timed] timed [get_full_name $pin] $clock_slew $at_pin $slack $modelled \
    $as_timed $limit [llength [dict get $tied $class]]]
}

# table
set libraries [lmap library [get_libs *] { get_name $library }]
set lines {}
lappend lines "sram_margins $check: $design, [llength $srams] SRAMs, every SRAM figure an estimate from a typical-only model"
lappend lines "  database $::env(MARGIN_DATABASE)"
lappend lines "  parasitics $spef"
lappend lines "  libraries [join $libraries {, }]"
lappend lines "  SRAM arcs timed at [join [dict keys $conditions] {; }]"
lappend lines [format "  %-13s %5s  %-38s %8s %9s %8s %9s %9s %9s" \
  class pins "worst pin" "clk slew" "load/slew" slack modelled "as timed" limit]
foreach {class row} $rows {
  if {[lindex $row 1] eq "tied"} {
    lappend lines [format "  %-13s %5d  %s" $class [lindex $row 0] "tied to a constant, no $check check"]
    continue
  }
  lassign $row count - pin clock_slew at_pin slack modelled as_timed limit tied_count
  # A read that launches on the falling edge holds at any clock to dout.
  set shown [expr {$limit < 0 ? "none" : [format %.3f $limit]}]
  set line [format "  %-13s %5d  %-38s %8.3f %9s %8.3f %9.4f %9.4f %9s" \
    $class $count $pin $clock_slew $at_pin $slack $modelled $as_timed $shown]
  if {$tied_count} {
    append line "  ($tied_count more tied)"
  }
  lappend lines $line
}
lappend lines "  times in ns; load/slew: the dout net's load on a read, the data pin's slew on a check"
lappend lines "  modelled: the SRAM's Liberty value at these slews and loads; as timed: with the SDC's derate"
if {$check eq "setup"} {
  lappend lines "  limit: longest clock to dout, or largest setup, of the model at which the class still meets"
} else {
  lappend lines "  limit: shortest clock to dout, or largest hold, of the model at which the class still holds"
}
set handle [open $::env(MARGIN_TABLE) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit 0
