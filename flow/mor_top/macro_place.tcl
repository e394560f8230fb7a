# mor_top macro placement: sector partitions in the west, SRAM rows beside them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc to_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value origin step} { expr {$origin + round(($value - $origin) / $step) * $step} }

set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]

# instances by master
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc find_one {instances pattern} {
  set matches {}
  foreach inst $instances {
    if {[string match $pattern [$inst getName]]} { lappend matches $inst }
  }
  if {[llength $matches] != 1} {
    error "macro_place: [llength $matches] instances match $pattern, expected one"
  }
  return [lindex $matches 0]
}

set sectors [instances_of mor_sector]
set srams [instances_of sky130_sram_1kbyte_1rw1r_8x1024_8]
if {[llength $sectors] != 4 || [llength $srams] != 8} {
  error "macro_place: found [llength $sectors] partitions and [llength $srams] SRAMs, expected 4 and 8"
}

set sector_master [[lindex $sectors 0] getMaster]
set sector_width [to_um [$sector_master getWidth]]
set sector_height [to_um [$sector_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]

# SRAM rows
# Each top edge sits 0.8 um above a multiple of 6.9 um, an offset at which
# the SRAM's side pins are known to route on sky130hd.
set grid $::env(MOR_SRAM_GRID)
set grid_offset $::env(MOR_SRAM_TOP_OFFSET)
set row_pitches $::env(MOR_SRAM_ROW_PITCHES)
if {[llength $row_pitches] != 3} { error "macro_place: MOR_SRAM_ROW_PITCHES needs three pitches, north to south" }
foreach pitch $row_pitches {
  if {abs($pitch / $grid - round($pitch / $grid)) > 1e-6} {
    error "macro_place: SRAM row pitch $pitch um is not a multiple of the $grid um grid"
  }
}
set column_height [expr {[tcl::mathop::+ {*}$row_pitches] + $sram_height}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set row_tops [list [snap [expr {$middle + $column_height / 2.0}] $grid_offset $grid]]
foreach pitch $row_pitches { lappend row_tops [expr {[lindex $row_tops end] - $pitch}] }

# columns from the partitions' east edge
# Macro origins lie on multiples of 0.92 um, and the partitions' on the row
# grid too, so their met3 and met4 pins fall on the top's tracks.
set sector_x [snap [expr {$core_left + $::env(MOR_WEST_STRIP)}] 0 0.92]
set column_a_x [snap [expr {$sector_x + $sector_width + $::env(MOR_SRAM_GAP_WEST)}] 0 0.92]
set column_b_x [snap [expr {$column_a_x + $sram_width + $::env(MOR_SRAM_COLUMN_CHANNEL)}] 0 0.92]

# partitions, stacked on the SRAM column's middle
set sector_pitch [expr {$sector_height + $::env(MOR_SECTOR_CHANNEL)}]
set stack_height [expr {3 * $sector_pitch + $sector_height}]
set stack_top [snap [expr {$middle + $stack_height / 2.0}] $core_bottom $row_height]

proc place_fixed {inst x y} {
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-32s R0 at %9.3f %9.3f" [$inst getName] $x $y]
}

for {set sector 0} {$sector < 4} {incr sector} {
  set inst [find_one $sectors "*u_sector$sector"]
  set y [snap [expr {$stack_top - $sector_height - $sector * $sector_pitch}] $core_bottom $row_height]
  place_fixed $inst $sector_x $y

  set y [expr {[lindex $row_tops $sector] - $sram_height}]
  place_fixed [find_one $srams "*u_lookup$sector*u_sram_a*"] $column_a_x $y
  place_fixed [find_one $srams "*u_lookup$sector*u_sram_b*"] $column_b_x $y
}

# checks
# A row piece under 14 um between a macro and the core's side edge gets no
# tap, so such a macro must be flush with the edge instead.
foreach inst [concat $sectors $srams] {
  set box [$inst getBBox]
  set west_gap [expr {[to_um [$box xMin]] - $core_left}]
  set east_gap [expr {$core_right - [to_um [$box xMax]]}]
  if {[to_um [$box yMin]] < $core_bottom || [to_um [$box yMax]] > $core_top || $west_gap < 0 || $east_gap < 0} {
    error "macro_place: [$inst getName] lies outside the core"
  }
  foreach gap [list $west_gap $east_gap] {
    if {$gap > 0 && $gap < 14 + $::env(MOR_MACRO_HALO)} {
      error [format "macro_place: %s leaves a strip of %.2f um to the core edge; place it flush" [$inst getName] $gap]
    }
  }
}
set all [concat $sectors $srams]
for {set i 0} {$i < [llength $all]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $all]} {incr j} {
    set a [[lindex $all $i] getBBox]
    set b [[lindex $all $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macro_place: [[lindex $all $i] getName] overlaps [[lindex $all $j] getName]"
    }
  }
}
