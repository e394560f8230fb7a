# ECO of the sector partition: the new fan-in cones in the routed database,
# spare gates where they lie near, new gates placed beside their logic

source $::env(MOR_ROOT)/flow/mor_sector_eco/common.tcl

read_db $::env(ECO_START)
source $::env(MOR_ROOT)/flow/common/tie_padding.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins_before [net_pins]

# fill and decap out of the way
# Their places are kept so that the routing step can put back every one
# that still fits, and the untouched area keeps its layout.
set taken [take_fill]
set fill [open $::env(ECO_FILL) w]
foreach item $taken { puts $fill $item }
close $fill
puts "fill and decap cells taken out: [llength $taken]"

# patch from the new netlist
set gates {}
set endpoints {}
set in [open $::env(ECO_PATCH)]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    gate { lappend gates [lrange $words 1 end] }
    endpoint { lappend endpoints [lrange $words 1 end] }
    default { error "edit.tcl: a line of the patch is not read: $line" }
  }
}
close $in

# A net of the patch is a new one, or a cone's leaf: a register output or an
# input port. A port's net is taken behind its port buffer, where the routed
# netlist's loads sit.
set new_nets {}
proc patch_net {reference} {
  global new_nets block
  if {[regexp {^new:(.+)$} $reference -> name]} {
    if {![dict exists $new_nets $name]} {
      set net_name "eco[string trim $name _]"
      while {[$block findNet $net_name] ne "NULL"} { append net_name _ }
      dict set new_nets $name [odb::dbNet_create $block $net_name]
    }
    return [dict get $new_nets $name]
  }
  if {[regexp {^cell:(.+):(\w+)$} $reference -> name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "edit.tcl: no register $name in the database" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "edit.tcl: $name/$pin is not connected" }
    return $net
  }
  if {[regexp {^port:(.+)$} $reference -> name]} {
    set net [[$block findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_\d+$} [[[lindex $loads 0] getMaster] getName]]} {
      foreach iterm [[lindex $loads 0] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
    return $net
  }
  error "edit.tcl: $reference is not a new net, a register output or a port"
}

# old cones off the changed registers
set seeds {}
foreach endpoint $endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "edit.tcl: no register $name in the database" }
  set iterm [$inst findITerm $pin]
  lappend seeds [[$iterm getNet] getName]
  $iterm disconnect
}

# Gates whose outputs drive nothing any more are removed, back from the
# changed registers' old inputs, until a gate still drives something.
set removed {}
set work $seeds
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net getBTerms] ne ""} continue
  set driver ""
  set loaded 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $cell
    } elseif {[$iterm isOutputSignal]} {
      set driver $cell
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} continue
  foreach diode $diodes {
    lappend removed "[$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$driver isDoNotTouch] || [$master getType] ne "CORE"} continue
  set busy 0
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
      foreach load [$other getITerms] { if {[$load isInputSignal]} { set busy 1 } }
      if {[$other getBTerms] ne ""} { set busy 1 }
    }
    if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
  }
  if {$busy} continue
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  foreach other [lsort -unique $outputs] { odb::dbNet_destroy $other }
  lappend work {*}[lsort -unique $inputs]
}
puts "gates removed: [llength $removed]"

# new cones
set created {}
foreach gate $gates {
  set name [lindex $gate 0]
  set master [$db findMaster [lindex $gate 1]]
  if {$master eq "NULL"} { error "edit.tcl: no cell [lindex $gate 1]" }
  set inst_name "eco[string trim $name _]"
  while {[$block findInst $inst_name] ne "NULL"} { append inst_name _ }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin reference} [lrange $gate 2 end] {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend created $inst
}
foreach endpoint $endpoints {
  lassign $endpoint name pin reference
  [[$block findInst $name] findITerm $pin] connect [patch_net $reference]
}
global_connect
puts "gates added: [llength $created]"

# Where each new gate should go: the mean of the cells it joins. The
# registers at both ends of a cone stay where they are, and a register's
# other loads do not pull.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set is_new {}
foreach inst $created { dict set is_new $inst 1 }
set neighbours {}
set anchors {}
foreach inst $created {
  set others {}
  set fixed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[dict exists $is_new $cell]} {
        lappend others $cell
      } elseif {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lappend fixed [centre $cell]
      }
    }
  }
  dict set neighbours $inst $others
  dict set anchors $inst $fixed
}
set start [mean [concat {*}[dict values $anchors]]]
set target {}
foreach inst $created { dict set target $inst $start }
for {set round 0} {$round < 100} {incr round} {
  foreach inst $created {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] { lappend points [dict get $target $other] }
    dict set target $inst [mean $points]
  }
}

# spare gates
# A spare takes the place of a new gate of its kind whose place lies within
# the reach, nearest pairs first. The spare keeps its size.
set reach [expr {40.0 * $dbu}]
set pairs {}
foreach spare [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)$} [$spare getName] -> kind] || $kind eq "flop" || $kind eq "tie"} continue
  lassign [centre $spare] spare_x spare_y
  foreach inst $created {
    if {![regexp {__(\w+)_\d+$} [[$inst getMaster] getName] -> gate_kind] || $gate_kind ne $kind} continue
    lassign [dict get $target $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance <= $reach} { lappend pairs [list $distance $spare $inst] }
  }
}
set used {}
set replaced {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance spare inst
  if {[dict exists $used $spare] || [dict exists $replaced $inst]} continue
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set old [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set net [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
  }
  dict set used $spare $inst
  dict set replaced $inst $spare
  puts [format "spare %s takes %s %s, %.1f um from its place" [$spare getName] [$inst getName] \
    [[$inst getMaster] getName] [expr {$distance / $dbu}]]
}
set placed {}
foreach inst $created {
  if {[dict exists $replaced $inst]} {
    odb::dbInst_destroy $inst
  } else {
    lappend placed $inst
  }
}
puts "spare gates used: [dict size $used]"

# new gates placed at their targets, then spread and legalized
# The targets crowd the corner of the rank registers, which the frozen
# layout fills to over 90%, so the new gates are spread by global placement
# to at most 70% density around them before legalization, to leave room for
# their wires on met1 to met4.
set core [$block getCoreArea]
foreach inst $placed {
  lassign [dict get $target $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set faults [legalize_cells $placed 0.7]
if {$faults} { error "edit.tcl: $faults placement faults after legalization" }

# what changed
set out [open $::env(ECO_LIST) w]
foreach item $removed { puts $out "removed $item" }
foreach inst $placed { puts $out "added [$inst getName] [[$inst getMaster] getName]" }
dict for {spare inst} $used { puts $out "spare [$spare getName] [[$spare getMaster] getName]" }
close $out
puts "nets changed: [write_changed_nets $pins_before $::env(ECO_NETS)]"

write_db $::env(ECO_DATABASE)
