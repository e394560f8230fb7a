# Register clock pins that a level's port budgets count from, for its hand-off SDC

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

set level $::env(HANDOFF_LEVEL)
set sdc $::env(HANDOFF_SDC)
set record $::env(HANDOFF_RECORD)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set corners [dict keys $libraries]
set spefs [lmap corner $corners { file join $::env(HANDOFF_VIEWS) ${level}_$corner.spef }]
foreach file [list $sdc $::env(HANDOFF_DEF) {*}$::env(HANDOFF_LEFS) {*}$spefs] {
  if {![file isfile $file]} { fail "$file is missing" }
}

# The three corners are loaded together, so that the chosen register is the
# one nearest the mean arrival at every corner and not at one alone.
define_corners {*}$corners
dict for {corner library} $libraries {
  read_liberty -corner $corner $cells/$library
  # macros: the SRAM's typical view at every corner, the partition's own
  if {$::env(HANDOFF_SECTOR_VIEWS) ne ""} {
    read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
    read_liberty -corner $corner $::env(HANDOFF_SECTOR_VIEWS)/mor_sector_$corner.lib
  }
}

# The macros' LEF lets the helper leave the SRAMs and partitions out of the
# mean, as it does in sign-off.
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
if {[current_design] ne $level} { fail "$::env(HANDOFF_DEF) holds [current_design], not $level" }
foreach corner $corners spef $spefs { read_spef -corner $corner $spef }

# The helper adds a reference pin only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $sdc

# The port loads that the SDC sets after the parasitics are timed only once
# the parasitics are read again.
foreach corner $corners spef $spefs { read_spef -corner $corner $spef }

# clocks that the budgets count from
set in [open $sdc]
set text [read $in]
close $in
set clocks {}
foreach {- name} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\s*\]} $text] {
  if {$name ni $clocks} { lappend clocks $name }
}
if {![llength $clocks]} { fail "$sdc passes no clock to at_mean_arrival" }

set out [open $record w]
puts $out "sdc\t$sdc"
puts $out "database\t$::env(HANDOFF_DEF)"
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { puts $out "propagated\t[get_name $clock]" }
}

# ports with budgets, as the timer holds them
close [file tempfile written]
write_sdc -no_timestamp $written
set in [open $written]
set budgets {}
foreach {- port} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} [read $in]] {
  dict set budgets $port 1
}
close $in
file delete $written
puts $out "ports\t[dict size $budgets]"

# chosen pin and mean arrival by clock and corner
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    fail "at_mean_arrival $clock gives '$words', with no reference pin"
  }
  set pin [lindex $words 3]
  set name [get_full_name $pin]
  puts $out "clock\t$clock\t$name"
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    # The report goes to the log, not to with_output_to_variable, in this tool.
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set arrivals [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      fail "no rising arrival of $clock at $name at $corner in '$arrivals'"
    }
    set at [expr {($early + $late) / 2 - $rise}]
    puts $out [format "arrival\t%s\t%s\t%.4f\t%.4f" $clock $corner $mean $at]
    puts [format "%-8s %-8s mean %.4f ns, %s at %.4f ns" $clock $corner $mean $name $at]
  }
}

# The hand-off netlist leaves out the antenna diodes, whose pins load a few
# nets of the DEF (1.8 ps on the worst output path of the release 4.0 top at
# ss). They are deleted before the port slack is measured, so that the slack
# is that of the netlist on which the hand-off SDC will be read.
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] eq "CORE_ANTENNACELL"} { odb::dbInst_destroy $instance }
}
foreach corner $corners spef $spefs { read_spef -corner $corner $spef }

# Worst slack of the port paths at each corner, which the hand-off SDC must
# reproduce when it is read on its own
proc worst_slack_of {side corner group} {
  if {$group eq "inputs"} { set ends [list -from [all_inputs -no_clocks]] } else { set ends [list -to [all_outputs]] }
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner {*}$ends -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { fail "no $side path at the $group at $corner" }
  return $worst
}

foreach corner $corners {
  foreach side {max min} {
    foreach group {inputs outputs} {
      set slack [worst_slack_of $side $corner $group]
      puts $out [format "slack\t%s\t%s\t%s\t%.4f" $corner $side $group $slack]
      puts [format "%-8s %s slack at the %s %.4f ns" $corner $side $group $slack]
    }
  }
}
close $out
