# mor_top placement blockages at the mouths of the SRAM channels

# Every lane's wires turn where a channel between two SRAM rows opens into
# the west gap, crosses the column channel and opens into the east strip.
# Soft blockages keep these crossings free of placed cells and leave them to
# the buffers of later repairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth [expr {round(20.0 * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} { lappend srams $inst }
}
if {[llength $srams] != 8} { error "blockages: found [llength $srams] SRAMs, expected 8" }

# SRAM rows from north to south, and the column edges
set tops [lsort -integer -decreasing -unique [lmap inst $srams {[$inst getBBox] yMax}]]
set bottoms [lsort -integer -decreasing -unique [lmap inst $srams {[$inst getBBox] yMin}]]
set lefts [lsort -integer -unique [lmap inst $srams {[$inst getBBox] xMin}]]
set rights [lsort -integer -unique [lmap inst $srams {[$inst getBBox] xMax}]]
if {[llength $tops] != 4 || [llength $lefts] != 2} { error "blockages: SRAMs are not in four rows of two" }
lassign $lefts a_left b_left
lassign $rights a_right b_right

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
}

set count 0
for {set row 0} {$row < 3} {incr row} {
  set channel_top [lindex $bottoms $row]
  set channel_bottom [lindex $tops [expr {$row + 1}]]
  # west mouth, junction with the column channel, east mouth
  soft_blockage [expr {$a_left - $mouth}] $channel_bottom [expr {$a_left + $mouth}] $channel_top
  soft_blockage [expr {$a_right - $mouth}] $channel_bottom [expr {$b_left + $mouth}] $channel_top
  soft_blockage [expr {$b_right - $mouth}] $channel_bottom [expr {$b_right + $mouth}] $channel_top
  incr count 3
}
utl::info FLW 924 "blockages: $count soft blockages at SRAM channel mouths"
