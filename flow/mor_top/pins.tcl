# mor_top pins on met3: links west, results east, register port north, clock and test south

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global array pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
array set ::pin [list \
  layer met3 length 1.0 width 0.3 \
  left [expr {[$die xMin] / double($dbu)}] bottom [expr {[$die yMin] / double($dbu)}] \
  right [expr {[$die xMax] / double($dbu)}] top [expr {[$die yMax] / double($dbu)}]]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::pin(layer)]]
set ::pin(tracks,y) [lmap y [$track_grid getGridY] {expr {$y / double($dbu)}}]
set ::pin(tracks,x) [lmap x [$track_grid getGridX] {expr {$x / double($dbu)}}]

# Track claims per edge. A pin takes the free track nearest to its aim with
# both neighbours free, so pins stay two tracks apart.
proc claim_track {edge axis aim} {
  upvar #0 pin pin
  set list $pin(tracks,$axis)
  set count [llength $list]
  set best -1
  set best_distance 1e30
  for {set i 1} {$i < $count - 1} {incr i} {
    if {[info exists pin(taken,$edge,[expr {$i - 1}])] || [info exists pin(taken,$edge,$i)] || [info exists pin(taken,$edge,[expr {$i + 1}])]} continue
    set distance [expr {abs([lindex $list $i] - $aim)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} { error "pins: no free $axis track left on the $edge edge" }
  set pin(taken,$edge,$best) 1
  return [lindex $list $best]
}

proc put_pin {edge port aim} {
  upvar #0 pin pin
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} { error "pins: no port $port" }
  set half [expr {$pin(length) / 2}]
  switch $edge {
    west  { set location [list [expr {$pin(left) + $half}] [claim_track west y $aim]]
            set size [list $pin(length) $pin(width)] }
    east  { set location [list [expr {$pin(right) - $half}] [claim_track east y $aim]]
            set size [list $pin(length) $pin(width)] }
    north { set location [list [claim_track north x $aim] [expr {$pin(top) - $half}]]
            set size [list $pin(width) $pin(length)] }
    south { set location [list [claim_track south x $aim] [expr {$pin(bottom) + $half}]]
            set size [list $pin(width) $pin(length)] }
  }
  place_pin -pin_name $port -layer $pin(layer) -location $location -pin_size $size
}

# Spreads ports evenly between two coordinates, in the order given.
proc spread_pins {edge ports from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    put_pin $edge $port [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Partition pins that a port reaches, through buffers that synthesis put at
# the port.
proc partition_pins {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "mor_sector"} {
          lappend found $iterm
        } elseif {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc partition_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "pins: no instance $name" }
  return [$inst getBBox]
}

# west edge: links
# Each link pin faces the partition pin that it feeds, so the input buffer
# and the wire to the partition run straight east. A port that reaches
# several partitions (sl_first) takes the mean of their pins.
set stack_top [expr {[[partition_box u_sector0] yMax] / double($dbu)}]
set stack_bottom [expr {[[partition_box u_sector3] yMin] / double($dbu)}]
set west {}
foreach bterm [$block getBTerms] {
  if {[string match sl* [$bterm getName]]} { lappend west $bterm }
}
set aims {}
foreach bterm $west {
  set pins [partition_pins $bterm]
  if {[llength $pins] == 0} {
    puts "pins: [$bterm getName] reaches no partition; placed at the middle of the stack"
    set aim [expr {($stack_top + $stack_bottom) / 2}]
  } else {
    set sum 0
    foreach iterm $pins { set sum [expr {$sum + [lindex [$iterm getAvgXY] 2]}] }
    set aim [expr {$sum / double([llength $pins]) / $dbu}]
  }
  lappend aims [list [$bterm getName] $aim]
}
foreach entry [lsort -real -index 1 $aims] {
  put_pin west {*}$entry
}

# east edge: results, centred on the die's middle, four tracks apart
# (MOR_EAST_PIN_TRACKS sets another spacing)
set east [list res_first res_valid {*}[bus_bits res_crossing 11 0] {*}[bus_bits res_data 127 0]]
set east_tracks 4
if {[info exists ::env(MOR_EAST_PIN_TRACKS)]} { set east_tracks $::env(MOR_EAST_PIN_TRACKS) }
set east_span [expr {[llength $east] * $east_tracks * 0.68}]
set middle [expr {($::pin(top) + $::pin(bottom)) / 2}]
spread_pins east $east [expr {$middle + $east_span / 2}] [expr {$middle - $east_span / 2}]

# north edge: register port, over the partitions
set sector_left [expr {[[partition_box u_sector0] xMin] / double($dbu)}]
set sector_right [expr {[[partition_box u_sector0] xMax] / double($dbu)}]
set north [list {*}[bus_bits cfg_rdata 31 0] cfg_ack cfg_clk cfg_rst_n cfg_req cfg_we \
  {*}[bus_bits cfg_addr 15 0] {*}[bus_bits cfg_wdata 31 0]]
spread_pins north $north $sector_left $sector_right

# south edge: clock, reset and test
# The clock enters in the gap between the partitions and the SRAM columns,
# so the trunk runs north between the two macro columns it feeds. The scan
# ports spread under the partitions, which hold most of each chain.
set gap_middle [expr {$sector_right + $::env(MOR_SRAM_GAP_WEST) / 2.0}]
spread_pins south [list rst_n clk test_mode scan_en] [expr {$gap_middle - 20}] [expr {$gap_middle + 20}]
set scan {}
for {set chain 0} {$chain < $::env(MOR_SCAN_CHAINS)} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins south $scan $sector_left $sector_right

# every signal port placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: ports without a pin: $missing" }
