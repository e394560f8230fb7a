# Flat timing of mor_top with its four partitions, one mode and corner a session

package require json::write

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set final [expr {$::env(FLAT_PARASITICS) eq "extracted"}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

# libraries and netlists
read_liberty $::env(FLAT_CELL_LIB)
read_liberty $::env(FLAT_SRAM_LIB)
read_verilog $::env(FLAT_SECTOR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mor_top

set sectors [lsort [lmap cell [get_cells -filter "ref_name == mor_sector" *] { get_full_name $cell }]]
if {[llength $sectors] != 4} {
  fail "[llength $sectors] instances of mor_sector, not 4"
}

# Parasitics, the partition's own under each instance. In a file name,
# CORNER stands for the corner and SPEED for slow, typical or fast.
set names [list CORNER $corner SPEED [dict get {ss slow tt typical ff fast} [string range $corner 0 1]]]
set top_spef [string map $names $::env(FLAT_TOP_SPEF)]
set sector_spef [string map $names $::env(FLAT_SECTOR_SPEF)]
foreach {spef netlist} [list $top_spef $::env(FLAT_TOP_NETLIST) $sector_spef $::env(FLAT_SECTOR_NETLIST)] {
  if {[file mtime $spef] < [file mtime $netlist]} {
    fail "$spef is older than $netlist"
  }
}
read_spef $top_spef
foreach sector $sectors {
  read_spef -path $sector $sector_spef
}

# After the tree the SDC's port budgets count from the mean register arrival
# over both levels, as sign-off takes them at the top.
if {$final} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$final} {
  set_propagated_clock [all_clocks]
}

# The SRAM has a typical view only, so its delays get 10% either way, whether
# or not the mode's SDC says so.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

puts "flat_timing $mode $corner: [llength [get_cells -hierarchical *]] instances, parasitics\
  [expr {$final ? {extracted} : {estimated from placement, not extracted}}],\
  clocks [expr {$final ? {propagated through the tree} : {ideal, no tree yet}}]"

# worst slack over everything
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "setup worst slack %.3f ns, total negative %.3f ns" $setup $setup_tns]
puts [format "hold worst slack %.3f ns, total negative %.3f ns" $hold $hold_tns]
if {$setup < 0} { fail [format "setup slack %.3f ns" $setup] }
if {$hold < 0} { fail [format "hold slack %.3f ns" $hold] }

# worst paths across the partition boundary, in each direction
set into [get_pins -of_objects [get_cells $sectors] -filter "direction == input && name != clk"]
set out_of [get_pins -of_objects [get_cells $sectors] -filter "direction == output"]
set boundary {}
set paths_file [open $::env(FLAT_PATHS) w]
foreach {label pins} [list into $into out_of $out_of] {
  foreach {check delay} {setup max hold min} {
    sta::with_output_to_variable text [list report_checks -path_delay $delay -through $pins -digits 3 -format full]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      fail "no $check path [string map {_ { }} $label] the partitions"
      continue
    }
    dict set boundary "${label}_${check}_ns" $slack
    puts [format "%s %s the partitions: worst slack %.3f ns" $check [string map {_ { }} $label] $slack]
    puts $paths_file $text
  }
}
close $paths_file

# Every net with a load must carry parasitics. Drivers with no load (spares,
# unused outputs) and tie cells' constant nets are left out.
proc wire_neighbours {pin direction} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [expr {$direction eq "out" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend found [expr {$direction eq "out" ? [$edge to_pin] : [$edge from_pin]}]
      }
    }
    $edges finish
  }
  return $found
}

proc is_tie {pin} {
  set instance [$pin instance]
  return [expr {$instance ne "NULL" && [string match sky130_fd_sc_hd__conb_* [get_property $instance ref_name]]}]
}

sta::with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set unannotated {}
set ignored 0
foreach name [split $listing "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not a pin of the design"
    continue
  }
  set loads [wire_neighbours $pin out]
  set drivers [wire_neighbours $pin in]
  if {[is_tie $pin] || [llength [lmap driver $drivers { if {[is_tie $driver]} { set driver } else continue }]]} {
    incr ignored
  } elseif {![llength $loads] && ![llength $drivers]} {
    incr ignored
  } else {
    lappend unannotated $name
  }
}
puts "unannotated nets with a load: [llength $unannotated] ([lrange $unannotated 0 4]),\
  $ignored pins on nets without a load or tied"
if {[llength $unannotated]} { fail "[llength $unannotated] unannotated nets with a load" }

# Mean clock arrival at each level's registers, measured only on a tree
proc clock_arrivals {pins clock} {
  set times {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp " $clock \\^ \\(clock prop\\)" [$path tag]]} {
          lappend times [expr {[$path arrival] * 1e9}]
          break
        }
      }
      $paths finish
    }
  }
  return $times
}

set arrivals {}
if {$final} {
  set registers [all_registers -clock_pins -edge_triggered -rise_clock clk]
  set inner {}
  set outer {}
  foreach pin $registers {
    if {[lsearch -exact $sectors [lindex [split [get_full_name $pin] /] 0]] >= 0} {
      lappend inner $pin
    } else {
      lappend outer $pin
    }
  }
  foreach {level pins} [list partition $inner top $outer] {
    set times [clock_arrivals $pins clk]
    if {![llength $times]} {
      fail "no clock arrival at the $level's registers"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set arrivals $level [dict create registers [llength $times] mean_ns $mean min_ns $low max_ns $high]
    puts [format "clk at the %s's %d registers: mean %.3f ns, %.3f to %.3f ns" $level [llength $times] $mean $low $high]
  }
} else {
  puts "note  clock arrivals are not measured: the clocks are ideal until the tree is built"
}

# result for the targets check
set result [json::write object \
  mode [json::write string $mode] \
  corner [json::write string $corner] \
  parasitics [json::write string $::env(FLAT_PARASITICS)] \
  setup_slack_ns $setup \
  hold_slack_ns $hold \
  boundary [json::write object {*}$boundary] \
  unannotated [llength $unannotated] \
  clock_arrival [json::write object {*}[dict map {level figures} $arrivals { json::write object {*}$figures }]] \
  failures [json::write array {*}[lmap text $failures { json::write string $text }]]]
set handle [open $::env(FLAT_RESULT) w]
puts $handle $result
close $handle

if {[llength $failures]} {
  puts "flat_timing $mode $corner: [llength $failures] failed"
  exit 1
}
puts "flat_timing $mode $corner: all passed"
exit 0
