# Procedures shared by the ECO steps of the sector partition

# Connections of every signal net with the place and cell of each pin's
# instance, to tell afterwards which nets a step changed or moved.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend items [$bterm getName] }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Writes the names of the nets whose pins differ from an earlier net_pins,
# new nets included, one a line, for the steps after.
proc write_changed_nets {before file} {
  set changed {}
  dict for {name items} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} { lappend changed $name }
  }
  set out [open $file w]
  foreach name $changed { puts $out $name }
  close $out
  return [llength $changed]
}

# Places and cells of the instances, to count what a step moved or resized
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Locks every placed cell and returns their names, so that a step which
# legalizes new cells moves none of the others.
proc lock_placed {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend names [$inst getName]
    $inst setPlacementStatus LOCKED
  }
  return $names
}

proc unlock {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
}

# Legalizes the cells in movable, with every other cell locked. With a
# density, the movable cells are first spread by global placement from
# where they stand, among the locked ones, so that no area fills beyond it.
proc legalize_cells {movable {density ""}} {
  set locked [lock_placed]
  foreach inst $movable { $inst setPlacementStatus PLACED }

  if {$density ne ""} { global_placement -incremental -density $density }
  detailed_placement
  set faults [check_placement -verbose]

  unlock $locked
  return [expr {$faults eq "" ? 0 : $faults}]
}

# Takes every fill and decap cell out and returns their names, cells,
# places and orientations.
proc take_fill {} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match *__decap_* [$master getName]]} continue
    lappend taken [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $taken
}

# Puts back each taken fill or decap cell whose sites are all still free,
# then fills the gaps left with decap and fill cells as the frozen flow did
# before routing.
proc restore_fill {taken prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set used {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} { dict set used "[$box yMin],[expr {$x / $site}]" 1 }
  }
  set restored 0
  foreach item $taken {
    lassign $item name master_name x y orient
    set master [$db findMaster $master_name]
    set free 1
    for {set step 0} {$step < [$master getWidth]} {incr step $site} {
      if {[dict exists $used "$y,[expr {($x + $step) / $site}]"]} { set free 0; break }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $prefix {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  return $restored
}

# Routes every signal net that has no wire, and the named nets anew. The
# incremental router redoes a net only when its wire is destroyed within
# the session, so a net without wire gets one made and destroyed.
proc reroute_nets {{names {}}} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
    odb::dbWire_destroy [odb::dbWire_create $net]
    incr count
  }
  global_route -end_incremental
  return $count
}
