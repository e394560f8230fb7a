# Scan replacement and stitching by odb

# Every flop of the kit has a scan twin of the same drive, with the extra
# pins SCD (scan data) and SCE (scan enable).
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__df(\w+)_(\d+)$} $master_name -> kind drive]} { return "" }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__sdf${kind}_$drive]
  if {$twin eq "NULL"} { error "scan_twin: $master_name has no scan twin" }
  return $twin
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Replaces every flop by its scan twin under the same name, with SCE on the
# scan enable port. SCD is looped back to the flop's own output until the
# chains are stitched, so no input is left open. Instances that match one of
# the patterns in skip (first synchronizer stages) stay as they are.
proc scan_replace_flops {scan_enable {skip {}}} {
  set block [ord::get_db_block]
  set enable_net [port_net $block $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[llength [lmap pattern $skip { if {[string match $pattern $name]} { set pattern } else continue }]]} continue

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    [$scan findITerm SCE] connect $enable_net
    set q_pin [expr {[$scan findITerm Q] ne "NULL" ? "Q" : "Q_N"}]
    [$scan findITerm SCD] connect [output_net $block $scan $q_pin]
    incr swapped
  }
  utl::info FLW 901 "scan_replace_flops: $swapped flops replaced by their scan twins"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} continue
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Removes a tie cell that no longer drives anything.
proc remove_idle_tie {inst} {
  if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  odb::dbInst_destroy $inst
}

proc drop_net_if_empty {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Stitches the scan flops into chains by place. The core is cut into as many
# bands as there are chains, north to south, each holding an equal share of
# the flops; a chain snakes through its band in columns from west to east,
# so it starts at its scan input on the west edge and ends at its output on
# the east edge. The order is written to report, one flop a line.
proc scan_stitch_chains {scan_inputs scan_outputs column_width report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chain_count [llength $scan_inputs]
  if {[llength $scan_outputs] != $chain_count} { error "scan_stitch_chains: one output for each input" }

  set flops {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  set column [expr {round($column_width * $dbu)}]

  set out [open $report w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set index [expr {$x / $column}]
      set key [expr {$index % 2 ? $y : -$y}]
      lappend band [list $inst $index $key]
    }
    set band [lsort -integer -index 2 $band]
    set band [lsort -integer -index 1 $band]

    set previous [port_net $block [lindex $scan_inputs $chain]]
    puts $out "chain $chain [lindex $scan_inputs $chain] [lindex $scan_outputs $chain] [llength $band]"
    foreach item $band {
      set inst [lindex $item 0]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set q_pin [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "Q_N"}]
      set previous [output_net $block $inst $q_pin]
      puts $out [$inst getName]
    }
    set bterm [$block findBTerm [lindex $scan_outputs $chain]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
          error "scan_stitch_chains: [lindex $scan_outputs $chain] is driven by [$driver getName], not by a tie cell"
        }
        $iterm disconnect
        remove_idle_tie $driver
      }
      drop_net_if_empty $old
    }
  }
  close $out
  utl::info FLW 902 "scan_stitch_chains: $total flops in $chain_count chains"
}
