# Setup timing of mor_sector at one corner by two extractions of the same layout

set count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 10}]
set lines {}

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

proc say {text} {
  global lines
  lappend lines $text
}

# inputs
foreach name {COMPARE_DATABASE COMPARE_CELL_LIB COMPARE_SDC COMPARE_FLOW_SPEF COMPARE_SIGNOFF_SPEF} {
  if {![file isfile $::env($name)]} {
    fail "$name: $::env($name) is missing"
  }
}
set extractions [list flow $::env(COMPARE_FLOW_SPEF) signoff $::env(COMPARE_SIGNOFF_SPEF)]

# Each extraction is a corner of its own, with the same library, so that one
# path can be timed on both.
define_corners {*}[dict keys $extractions]
foreach extraction [dict keys $extractions] {
  read_liberty -corner $extraction $::env(COMPARE_CELL_LIB)
}
read_db $::env(COMPARE_DATABASE)
set design [current_design]

# The files are read whole: the header names the design, and the nets are
# looked up later.
set texts {}
dict for {extraction spef} $extractions {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp {\*DESIGN\s+"([^"]*)"} $text -> spef_design]} {
    fail "$spef has no *DESIGN line"
  }
  if {$spef_design ne $design} {
    fail "$spef describes $spef_design, not $design"
  }
  if {[file mtime $spef] < [file mtime $::env(COMPARE_DATABASE)]} {
    fail "$spef is older than $::env(COMPARE_DATABASE)"
  }
  set program unknown
  regexp {\*PROGRAM\s+"([^"]*)"} $text -> program
  set nets [regexp -all -line {^\*D_NET } $text]
  set total 0.0
  foreach {- capacitance} [regexp -all -inline -line {^\*D_NET \S+ (\S+)} $text] {
    set total [expr {$total + $capacitance}]
  }
  dict set texts $extraction $text
  say [format "%s extraction: %s (%s), %d nets, %.1f pF in all" $extraction $spef $program $nets $total]
}
if {[regexp -all -line {^\*D_NET } [dict get $texts flow]] != [regexp -all -line {^\*D_NET } [dict get $texts signoff]]} {
  fail "the two SPEF files hold different numbers of nets"
}

# The annotation report does not tell the corners apart, so it is read
# after the first file. The second one holds the same number of nets.
proc wire_load_count {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}

read_spef -corner flow [dict get $extractions flow]
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $listing]} {
  fail "cannot read report_parasitic_annotation"
}
set missing {}
foreach name [split $listing "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match sky130_fd_sc_hd__conb_* [get_property [get_property $pin instance] ref_name]]} continue
  } else {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is not in $design"
  }
  if {[wire_load_count $pin] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] nets with a load have no parasitics in [dict get $extractions flow] ([lrange $missing 0 4])"
}
read_spef -corner signoff [dict get $extractions signoff]

# constraints as after the tree, then the wires once more, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
dict for {extraction spef} $extractions {
  read_spef -corner $extraction $spef
}

say "database $::env(COMPARE_DATABASE), SDC $::env(COMPARE_SDC), library [get_name [lindex [get_libs *] 0]]"
foreach extraction [dict keys $extractions] {
  say [format "%-8s setup worst %.3f ns, total negative %.3f ns" $extraction \
    [worst_slack -max -scene $extraction] [total_negative_slack -max -scene $extraction]]
}

# worst endpoints by each extraction, with the slack of the other
proc endpoint_slack {extraction pin} {
  set ends [find_timing_paths -path_delay max -scenes $extraction -to $pin]
  if {![llength $ends]} {
    fail "no setup path to [get_full_name $pin] with the $extraction extraction"
  }
  get_property [lindex $ends 0] slack
}

set worst {}
foreach extraction [dict keys $extractions] {
  set ends [find_timing_paths -path_delay max -scenes $extraction -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] < $count} {
    fail "only [llength $ends] setup endpoints with the $extraction extraction"
  }
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    dict lappend worst [get_full_name [get_property $end endpoint]] $extraction
  }
}
set rows {}
dict for {name listed} $worst {
  set pin [get_pins $name]
  set flow [endpoint_slack flow $pin]
  set signoff [endpoint_slack signoff $pin]
  lappend rows [list $name $flow $signoff [expr {$signoff - $flow}] [join $listed ", "]]
}
say ""
say "worst $count setup endpoints by each extraction (ns; difference is sign-off's slack less the flow's)"
say [format "  %-34s %8s %8s %10s  %s" endpoint flow signoff difference "in the worst $count of"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row name flow signoff difference listed
  say [format "  %-34s %8.3f %8.3f %+10.3f  %s" $name $flow $signoff $difference $listed]
}

# The flow's worst path, timed through the same pins on both extractions
set end [lindex [find_timing_paths -path_delay max -scenes flow -sort_by_slack] 0]
set endpoint [get_property $end endpoint]
set pins [lmap point [get_property $end points] { get_property $point pin }]
set through {}
foreach pin [lrange $pins 0 end-1] {
  lappend through -through $pin
}
set same [lindex [find_timing_paths -path_delay max -scenes signoff {*}$through -to $endpoint] 0]
if {$same eq ""} {
  fail "the flow's worst path to [get_full_name $endpoint] has no setup path on the sign-off extraction"
}
set other_pins [lmap point [get_property $same points] { get_full_name [get_property $point pin] }]
if {$other_pins ne [lmap pin $pins { get_full_name $pin }]} {
  fail "the path to [get_full_name $endpoint] passes other pins on the sign-off extraction"
}
set arrivals [dict create \
  flow [lmap point [get_property $end points] { get_property $point arrival }] \
  signoff [lmap point [get_property $same points] { get_property $point arrival }]]

# Split the change of arrival into cell arcs, each with the load it drives,
# and wire arcs.
set cells 0.0
set wires 0.0
set arcs {}
for {set index 1} {$index < [llength $pins]} {incr index} {
  set from [lindex $pins [expr {$index - 1}]]
  set to [lindex $pins $index]
  set change [expr {([lindex [dict get $arrivals signoff] $index] - [lindex [dict get $arrivals signoff] $index-1]) \
    - ([lindex [dict get $arrivals flow] $index] - [lindex [dict get $arrivals flow] $index-1])}]
  if {[get_full_name [get_property $from instance]] eq [get_full_name [get_property $to instance]]} {
    set cells [expr {$cells + $change}]
    lappend arcs [list [expr {abs($change)}] $change cell [get_full_name $from] [get_full_name $to] \
      [get_full_name [get_nets -of_objects $to]]]
  } else {
    set wires [expr {$wires + $change}]
    lappend arcs [list [expr {abs($change)}] $change wire [get_full_name $from] [get_full_name $to] \
      [get_full_name [get_nets -of_objects $to]]]
  }
}
set start [expr {[lindex [dict get $arrivals signoff] 0] - [lindex [dict get $arrivals flow] 0]}]
set required [expr {[get_property $same required] - [get_property $end required]}]
set slack_change [expr {[get_property $same slack] - [get_property $end slack]}]

say ""
say "flow's worst path, [get_full_name [lindex $pins 0]] to [get_full_name $endpoint], [expr {[llength $pins] - 1}] arcs"
say [format "  slack %.3f ns by the flow's extraction, %.3f ns by sign-off's, %+.3f ns" \
  [get_property $end slack] [get_property $same slack] $slack_change]
say [format "  %-44s %+8.3f ns" "launch clock and clock to Q" $start]
say [format "  %-44s %+8.3f ns" "cell arcs of the data path" $cells]
say [format "  %-44s %+8.3f ns" "wire arcs of the data path" $wires]
say [format "  %-44s %+8.3f ns" "required time (capture clock, check)" $required]
say "  largest changes of arc delay (sign-off less flow):"
foreach arc [lrange [lsort -real -decreasing -index 0 $arcs] 0 4] {
  lassign $arc - change kind from to net
  say [format "    %+7.3f ns  %-4s %s -> %s (net %s)" $change $kind $from $to $net]
}

# One net of the path in both files: the one whose driver changed most
proc spef_net {text name} {
  set escaped [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
  if {![regexp -line "^\\*(\\d+) [regsub -all {[][\\.$*+?(){}^|]} $escaped {\\&}]\$" $text -> id]} {
    fail "net $name is not in the SPEF name map"
  }
  set begin [string first "*D_NET *$id " $text]
  if {$begin < 0} {
    fail "net $name (*$id) has no *D_NET section"
  }
  set finish [string first "*END" $text $begin]
  set section [string range $text $begin $finish]
  regexp {\*D_NET \S+ (\S+)} $section -> total
  set ground 0.0
  set coupling 0.0
  set couplings 0
  set resistance 0.0
  set resistors 0
  set part ""
  foreach line [split $section "\n"] {
    if {[regexp {^\*(CONN|CAP|RES)} $line -> part]} continue
    set words [regexp -all -inline {\S+} $line]
    if {$part eq "CAP" && [llength $words] == 3} {
      set ground [expr {$ground + [lindex $words 2]}]
    } elseif {$part eq "CAP" && [llength $words] == 4} {
      set coupling [expr {$coupling + [lindex $words 3]}]
      incr couplings
    } elseif {$part eq "RES" && [llength $words] == 4} {
      set resistance [expr {$resistance + [lindex $words 3]}]
      incr resistors
    }
  }
  list $total $ground $coupling $couplings $resistance $resistors
}

set cell_arcs [lmap arc $arcs { if {[lindex $arc 2] ne "cell"} continue; set arc }]
lassign [lindex [lsort -real -decreasing -index 0 $cell_arcs] 0] - - - - driver net
say ""
say "net $net, driven by $driver, in both files (total, ground and coupling capacitance in fF, resistance in ohm)"
foreach extraction [dict keys $extractions] {
  lassign [spef_net [dict get $texts $extraction] $net] total ground coupling couplings resistance resistors
  with_output_to_variable report [list report_net -scene $extraction -digits 5 $net]
  if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
    fail "cannot read report_net of $net"
  }
  set index [lsearch -exact [lmap pin $pins { get_full_name $pin }] $driver]
  set delay [expr {[lindex [dict get $arrivals $extraction] $index] - [lindex [dict get $arrivals $extraction] $index-1]}]
  say [format "  %-8s total %6.2f, ground %6.2f, coupling %6.2f in %3d pairs, %3d resistors %7.1f; timer's wire load %6.2f fF, driver arc %.3f ns" \
    $extraction [expr {$total * 1000}] [expr {$ground * 1000}] [expr {$coupling * 1000}] $couplings \
    $resistors $resistance [expr {$wire * 1000}] $delay]
}

set handle [open $::env(COMPARE_RESULT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit 0
