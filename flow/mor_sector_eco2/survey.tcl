# Release 1.1 ECO of the sector partition: for each output lane, the gates
# that form its station bits, the select nets that its other bits take
# from the survivor logic, and the free spare gates, with their places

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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "survey.tcl: net [$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc single_input {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}

proc inverting {inst} {
  return [regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}

# What a net's loads reach through buffers and inverters: "pattern" when a
# station-bit gate of the lane is among them, "data" when only other lane
# bits are.
proc reach {net} {
  global station_gates data_gates
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $station_gates [$inst getName]]} {
      dict set found pattern 1
    } elseif {[dict exists $data_gates [$inst getName]]} {
      dict set found data 1
    } elseif {[single_input $inst] && [output_net $inst] ne "NULL"} {
      foreach kind [reach [output_net $inst]] { dict set found $kind 1 }
    }
  }
  return [dict keys $found]
}

# The loads of a net that feed only other lane bits are moved to the net
# anded with the lane's station bits. A buffer moves with its tree, but the
# AND must not sit ahead of an inverter, so below an inverter the cut moves
# on to the inverter's output.
proc cuts {net} {
  global station_gates data_gates out
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $station_gates [$inst getName]]} continue
    if {[dict exists $data_gates [$inst getName]]} {
      lappend moved [list [$inst getName] $pin [centre $inst]]
      continue
    }
    if {![single_input $inst] || [output_net $inst] eq "NULL"} continue
    set below [reach [output_net $inst]]
    if {"pattern" in $below} {
      cuts [output_net $inst]
    } elseif {"data" in $below} {
      if {[inverting $inst]} {
        cuts [output_net $inst]
      } else {
        lappend moved [list [$inst getName] $pin [centre $inst]]
      }
    }
  }
  if {[llength $moved]} {
    puts $out "cut $::lane {[$net getName]} [centre [[driver $net] getInst]]"
    foreach load $moved {
      lassign $load name pin place
      puts $out "move $::lane {$name} $pin {[$net getName]} $place"
    }
  }
}

set out [open $::env(ECO_SURVEY) w]
for {set lane 0} {$lane < 4} {incr lane} {
  # station bits 9:6 of the lane's index, and its other 24 bits
  set station_gates {}
  for {set station 0} {$station < 4} {incr station} {
    set flop [register "out_index\[[expr {10 * $lane + 6 + $station}]\]"]
    set net [[$flop findITerm D] getNet]
    set gate [[driver $net] getInst]
    dict set station_gates [$gate getName] 1
    puts $out "station $lane $station {[$gate getName]} {[$net getName]} [centre $gate]"
    puts $out "pin {[$net getName]} {[$flop getName]} D [centre $flop]"
  }
  set data_gates {}
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} { lappend bits "out_index\[[expr {10 * $lane + $bit}]\]" }
  for {set bit 0} {$bit < 17} {incr bit} { lappend bits "out_info\[[expr {17 * $lane + $bit}]\]" }
  foreach name $bits {
    set gate [[driver [[[register $name] findITerm D] getNet]] getInst]
    if {[dict exists $station_gates [$gate getName]]} { error "survey.tcl: $name shares a gate with a station bit" }
    dict set data_gates [$gate getName] 1
  }

  # valid bit
  set flop [register "out_valid\[$lane\]"]
  puts $out "valid $lane {[$flop getName]} {[[[$flop findITerm D] getNet] getName]} [centre $flop]"

  # The select nets: inputs of the lane's gates that no register drives,
  # followed up through buffers and inverters to the logic that forms them.
  set roots {}
  foreach name [concat [dict keys $station_gates] [dict keys $data_gates]] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set source [[driver $net] getInst]
      if {[[$source getMaster] isSequential]} continue
      while {[single_input $source]} {
        set net [[lindex [lsearch -all -inline -not [$source getITerms] NULL] 0] getNet]
        foreach input [$source getITerms] { if {[$input isInputSignal]} { set net [$input getNet] } }
        set source [[driver $net] getInst]
        if {[[$source getMaster] isSequential]} break
      }
      dict set roots [$net getName] 1
    }
  }
  foreach name [dict keys $roots] {
    set net [$block findNet $name]
    if {"data" ni [reach $net]} continue
    if {"pattern" in [reach $net]} {
      cuts $net
    } else {
      error "survey.tcl: select net $name of lane $lane feeds no station bit; its AND has no place"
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
