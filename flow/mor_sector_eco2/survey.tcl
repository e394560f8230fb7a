# Release 1.1 ECO of the sector partition: the registers that the change
# reads, the loads that it takes over and the free spare gates, with their
# places, for the choice of spares

read_db $::env(ECO_START)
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
  if {$inst eq "NULL"} { error "survey.tcl: no register $name" }
  return $inst
}

# every pin of a net but its driver, as name and place
proc net_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    lappend loads [list [$inst getName] [[$iterm getMTerm] getName] [centre $inst]]
  }
  return $loads
}

set out [open $::env(ECO_SURVEY) w]
for {set slot 0} {$slot < 8} {incr slot} {
  set flop [register "c6_survive\[$slot\]"]
  set q [$flop findITerm Q]
  set net [$q getNet]
  puts $out "survive $slot {[$flop getName]} {[$net getName]} [centre $flop]"
  foreach load [net_loads $net $q] {
    lassign $load name pin place
    set kind [expr {$pin eq "SCD" ? "scan" : "load"}]
    puts $out "$kind $slot {$name} $pin $place"
  }
  for {set station 0} {$station < 4} {incr station} {
    set flop [register "c6_pattern\[[expr {4 * $slot + $station}]\]"]
    set q [$flop findITerm Q]
    set net [$q getNet]
    puts $out "pattern $slot $station {[$flop getName]} {[$net getName]} [centre $flop]"
    foreach load [net_loads $net $q] {
      lassign $load name pin place
      puts $out "pin {[$net getName]} {$name} $pin $place"
    }
  }
}

# A spare gate is free while every input sits on its cluster's tie.
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
  if {$kind in {tie flop}} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} { set free 0 }
    } elseif {$net ne "NULL"} {
      set free 0
    }
  }
  puts $out "spare $cluster $kind {[$inst getName]} {[[$inst getMaster] getName]} $free [centre $inst]"
}
close $out
