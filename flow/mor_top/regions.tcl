# mor_top placement regions: sort and results in the east strip, register
# port in the north strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MOR_MACRO_HALO) * $dbu)}]

proc macro_box {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} { lappend boxes [$inst getBBox] }
  }
  if {[llength $boxes] == 0} { error "regions: no macro matches $pattern" }
  set x0 [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
  set y0 [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
  set x1 [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
  set y1 [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
  return [list $x0 $y0 $x1 $y1]
}

# Instances whose names match one of the patterns, and the combinational
# cells that feed their inputs, back to registers, macros and ports.
# Synthesis flattens the logic between registers under numbered names, so
# the cones are found by connection.
proc members {patterns} {
  set found [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set found $inst 1
        lappend queue $inst
        break
      }
    }
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $found $source] || [$master isSequential] || [$master getType] ne "CORE"} continue
        if {[string match *__conb_* [$master getName]]} continue
        dict set found $source 1
        lappend queue $source
      }
    }
  }
  return [dict keys $found]
}

# One region of one box for the given instances. Other cells may still
# stand in the box.
proc make_region {name box instances} {
  if {[llength $instances] == 0} { error "regions: no instance for region $name" }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances { $group addInst $inst }
  utl::info FLW 923 "regions: [llength $instances] instances in $name"
}

# east strip
# The gather, sort and result logic sits east of the SRAM columns, from the
# middle of the northmost SRAM row to the middle of the southmost. Without
# the region the timing-driven placer pulled the sort into the channels that
# the lookup needs. With the whole strip as region it lined the sort up along
# the SRAMs' east edge over the full height of the die. Beside the two middle
# rows alone it filled 59% of the box, and the wires that enter it from the
# middle channel overflowed. A corridor of 40 um stays free between the
# SRAMs and the sort. It carries the address wires of lane 3 north and south
# to the east pins of port 1 of copy B, which face the sort, and holds their
# buffers. Release 4.0's narrower strip sets its own corridor and takes
# the band over the whole SRAM column (MOR_EAST_CORRIDOR, MOR_EAST_BAND).
set corridor_um 40.0
if {[info exists ::env(MOR_EAST_CORRIDOR)]} { set corridor_um $::env(MOR_EAST_CORRIDOR) }
set corridor [expr {round($corridor_um * $dbu)}]
lassign [macro_box *u_lookup0.u_sram_b*] row0_x0 row0_y0 row0_x1 row0_y1
lassign [macro_box *u_lookup3.u_sram_b*] row3_x0 row3_y0 row3_x1 row3_y1
set band_bottom [expr {($row3_y0 + $row3_y1) / 2}]
set band_top [expr {($row0_y0 + $row0_y1) / 2}]
if {[info exists ::env(MOR_EAST_BAND)] && $::env(MOR_EAST_BAND) eq "column"} {
  set band_bottom $row3_y0
  set band_top $row0_y1
}
make_region east_strip [list [expr {$row0_x1 + $corridor}] $band_bottom [$core xMax] $band_top] [members {u_sort.* u_result.*}]

# north strip
lassign [macro_box u_sector*] s_x0 s_y0 s_x1 s_y1
lassign [macro_box *u_sram_a*] a_x0 a_y0 a_x1 a_y1
make_region north_strip [list [$core xMin] [expr {$s_y1 + $halo}] [expr {$a_x0 - $halo}] [$core yMax]] [members {u_cfg_port.* u_cfg_core.*}]
