# Release 1.1 at the registers: the survivor and station registers with
# their loads at ss, and the free spare gates of both cluster kinds

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(ECO_START)
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc register {name} {
  global block
  set inst [$block findInst "[string map {[ \\[ ] \\]} $name]\$_DFF_P_"]
  if {$inst eq "NULL"} { error "survey_slots.tcl: no register $name" }
  return $inst
}

# Wire and pin capacitance of a net at ss in fF, and each load pin's own,
# as the timer reports them from the start's extracted wires.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name [sta::db_net_to_sta $net]]
  set report [sta::redirect_string_end]
  set number {[0-9.]+(?:e[-+]?[0-9]+)?}
  set range "($number)(?:-($number))?"
  if {![regexp "Wire capacitance: ($number)" $report -> wire] ||
      ![regexp "Pin capacitance: $range" $report -> low pins]} {
    error "survey_slots.tcl: no capacitance reported for [$net getName]"
  }
  if {$pins eq ""} { set pins $low }
  if {$wire == 0} { error "survey_slots.tcl: [$net getName] has no extracted wire in $::env(ECO_SPEF)" }
  set caps {}
  foreach line [split $report \n] {
    if {[regexp "^\\s*(\\S+) input \\(\\S+\\) $range" $line -> pin low high]} {
      dict set caps $pin [expr {1000.0 * ($high eq "" ? $low : $high)}]
    }
  }
  return [list [expr {1000.0 * $wire}] [expr {1000.0 * $pins}] $caps]
}

# every pin of a net but its driver, as name, pin, capacitance and place
proc net_loads {net driver caps} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set key "[string map {\\ {}} [$inst getName]]/$pin"
    if {![dict exists $caps $key]} { error "survey_slots.tcl: no capacitance reported for $key" }
    lappend loads [list [$inst getName] $pin [format %.2f [dict get $caps $key]] [centre $inst]]
  }
  return $loads
}

proc present {out flop net} {
  lassign [net_load $net] wire pins caps
  puts $out [format "present {%s} %s %.2f %.2f" [$net getName] [[$flop getMaster] getName] $wire $pins]
  return $caps
}

set out [open $::env(ECO_SURVEY) w]
for {set slot 0} {$slot < 8} {incr slot} {
  set flop [register "c6_survive\[$slot\]"]
  set q [$flop findITerm Q]
  set net [$q getNet]
  puts $out "survive $slot {[$flop getName]} {[$net getName]} [centre $flop]"
  set caps [present $out $flop $net]
  foreach load [net_loads $net $q $caps] {
    lassign $load name pin cap place
    set kind [expr {$pin eq "SCD" ? "scan" : "load"}]
    puts $out "$kind $slot {$name} $pin $cap $place"
  }
  for {set station 0} {$station < 4} {incr station} {
    set flop [register "c6_pattern\[[expr {4 * $slot + $station}]\]"]
    set q [$flop findITerm Q]
    set net [$q getNet]
    puts $out "pattern $slot $station {[$flop getName]} {[$net getName]} [centre $flop]"
    set caps [present $out $flop $net]
    foreach load [net_loads $net $q $caps] {
      lassign $load name pin cap place
      puts $out "pin {[$net getName]} {$name} $pin $cap $place"
    }
  }
}

# Spare gates of the release 1.0 clusters (spare_<n>_<kind>) and of the
# revision's (spare2_<n>_<kind>). A gate is free while every input sits on
# its cluster's tie and its output drives nothing.
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare2?_\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
  if {$kind in {tie flop}} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} { set free 0 }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set free 0
    }
  }
  puts $out "spare $cluster $kind {[$inst getName]} {[[$inst getMaster] getName]} $free [centre $inst]"
  dict set masters [[$inst getMaster] getName] 1
}

# input capacitance of the spares' cells at ss
foreach master [dict keys $masters] {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set port [get_lib_pins "*/$master/[$mterm getName]"]
    puts $out [format "cell %s %s %.2f" $master [$mterm getName] [expr {1000.0 * [get_property $port capacitance]}]]
  }
}
close $out
