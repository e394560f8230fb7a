# Pin placement along one edge of the die

# Places the ports in the given order along a west or east edge, from north
# to south, spread evenly between the corner margins, on one horizontal layer.
proc place_edge_pins {edge layer ports {corner_margin 10.0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left [expr {[$die xMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]

  switch $edge {
    west { set x $left }
    east { set x $right }
    default { error "place_edge_pins: edge must be west or east, not $edge" }
  }

  set count [llength $ports]
  set span [expr {$top - $bottom - 2 * $corner_margin}]
  set step [expr {$span / max($count, 1)}]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  if {$step < $pitch} {
    error "place_edge_pins: $count pins on the $edge edge need [expr {$pitch * $count}] um, the edge has $span um"
  }

  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} { error "place_edge_pins: no port $port" }
    set y [expr {$top - $corner_margin - ($index + 0.5) * $step}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Expands bus names into bit names, ascending or descending as written
# (in_data[0:63] lists bit 0 first).
proc bus_bits {name first last} {
  set bits {}
  set direction [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $direction} {incr bit $direction} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Stops the flow where a signal port was left out of the pin lists.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} { error "ports without a pin: $missing" }
}
