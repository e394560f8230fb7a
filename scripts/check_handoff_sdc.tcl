# Stand-alone read of a hand-off SDC at one corner, against the port slack of the sign-off helper's read

set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set problems 0

proc problem {text} {
  incr ::problems
  puts "FAIL  $text"
}

proc finish {} {
  if {$::problems} {
    puts "check_handoff_sdc [file tail $::sdc] $::corner: $::problems problems"
    exit 1
  }
}

# inputs
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set liberty [list $cells/[dict get $libraries $corner] {*}$::env(CHECK_MACRO_LIBS)]
foreach file [list $sdc $::env(CHECK_RECORD) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) {*}$liberty] {
  if {![file isfile $file]} { problem "$file is missing" }
}
finish

# The reader has nothing but this file: no helper and no other file of ours.
set in [open $sdc]
set text [read $in]
close $in
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(?:^|[;\[])\s*source\s+(\S+)} $line -> file]} {
    problem "[file tail $sdc] line $number sources $file, a file outside the hand-off set"
  }
  if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line -> name]} {
    problem "[file tail $sdc] line $number calls $name, which only the sign-off installation defines"
  }
}
finish

# record of the helper's read
set pins {}
set reference {}
set offsets {}
set count ""
set in [open $::env(CHECK_RECORD)]
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    sdc - database - propagated {}
    ports { set count [lindex $fields 1] }
    clock { dict set pins [lindex $fields 1] [lindex $fields 2] }
    arrival {
      lassign $fields - clock at mean arrival
      if {$at eq $corner} { dict set offsets $clock [expr {($arrival - $mean) * 1e3}] }
    }
    slack {
      lassign $fields - at side group slack
      if {$at eq $corner} { dict set reference $side,$group $slack }
    }
    default { problem "$::env(CHECK_RECORD): cannot read '$line'" }
  }
}
close $in
if {![dict size $pins] || [dict size $reference] != 4 || $count eq ""} {
  problem "$::env(CHECK_RECORD) lacks the reference pins, the port count or the $corner slack"
}
finish

# design
foreach library $liberty { read_liberty $library }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)

sta::redirect_string_begin
set stopped [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
if {$stopped} {
  problem "read_sdc stopped: $error"
  finish
}
foreach line [split $messages "\n"] {
  if {[regexp {Warning|Error} $line]} { problem "read_sdc: $line" }
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  problem "the sign-off helper was loaded during the read"
}
read_spef $::env(CHECK_SPEF)

# Budgets and propagated clocks as the timer holds them, from its own SDC
# writer rather than the text
close [file tempfile written]
write_sdc -no_timestamp $written
set in [open $written]
set lines [split [read $in] "\n"]
close $in
file delete $written

set propagated {}
set ports {}
set faults {}
foreach line $lines {
  if {[regexp {^set_propagated_clock \[get_clocks \{([^\}]*)\}\]} $line -> names]} {
    lappend propagated {*}$names
  }
  if {![regexp {^set_(?:input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $line -> port]} continue
  dict set ports $port 1
  if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $line -> clock]} {
    dict set faults "have a budget on no clock" $port 1
    continue
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
    dict set faults "have a budget on $clock without a reference pin" $port 1
  } elseif {![dict exists $pins $clock] || $pin ne [dict get $pins $clock]} {
    dict set faults "count from $pin, not from the helper's pin of $clock" $port 1
  }
  if {$clock ni $propagated} { dict set faults "have a budget on $clock, which is not propagated" $port 1 }
}
if {[dict size $ports] != $count} { problem "[dict size $ports] ports have a budget, against $count in the helper's read" }
dict for {fault names} $faults {
  set names [lsort -dictionary [dict keys $names]]
  problem "[llength $names] ports $fault ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}
finish

# port slack against the helper's read
proc worst_slack_of {side group} {
  if {$group eq "inputs"} { set ends [list -from [all_inputs -no_clocks]] } else { set ends [list -to [all_outputs]] }
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$ends -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

puts [format "%-26s %12s %12s %15s" "port paths at $corner" "hand-off SDC" "helper" "difference"]
foreach side {max min} check {setup hold} {
  foreach group {inputs outputs} {
    set slack [worst_slack_of $side $group]
    if {$slack eq ""} {
      problem "no $check path at the $group"
      continue
    }
    set helper [dict get $reference $side,$group]
    set difference [expr {round(($slack - $helper) * 1e4) / 10.0}]
    puts [format "%-26s %9.4f ns %9.4f ns %12.1f ps" "$check slack, $group" $slack $helper $difference]
    if {abs($difference) > 1.0} { problem "$check slack at the $group is $slack ns, the helper's $helper ns" }
  }
}
dict for {clock offset} $offsets {
  puts [format "%s reference pin %+.1f ps from the mean arrival at the registers at %s" $clock $offset $corner]
}
finish
puts "pass  [file tail $sdc] at $corner: [dict size $ports] ports with budgets, each from a reference pin on a propagated clock, and port slack within 1 ps of the helper's"
