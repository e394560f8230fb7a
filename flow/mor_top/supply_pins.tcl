# mor_top supply pins at the west and east ends of the met5 straps

# The supply enters only at the strap ends on the two side edges, so the
# pins cover the last few microns of each strap and nothing else.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length [expr {round(3.4 * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]

foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "supply_pins: no net $net_name" }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      foreach edge {west east} {
        if {$edge eq "west" && [$wire xMin] > [$die xMin]} continue
        if {$edge eq "east" && [$wire xMax] < [$die xMax]} continue
        set bpin [odb::dbBPin_create $bterm]
        if {$edge eq "west"} {
          odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $pin_length}] [$wire yMax]
        } else {
          odb::dbBox_create $bpin $met5 [expr {[$wire xMax] - $pin_length}] [$wire yMin] [$wire xMax] [$wire yMax]
        }
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} { error "supply_pins: no met5 strap of $net_name reaches a side edge" }
  utl::info FLW 920 "supply_pins: $count pins on $net_name"
}
