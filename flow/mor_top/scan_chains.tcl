# mor_top scan chains through the partitions, stitched by location

# Each clk chain runs from its scan input through one or two chains of one
# partition, as MOR_SCAN_SEGMENTS lists them, and then through a band of the
# top's own clk flops to its scan output. The bands split the top's flops
# north to south, sized so that every clk chain has the same length,
# partition flops included. The last chain takes the cfg_clk flops. The
# synchronizers' first stages stay plain flops and so never join a chain.

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Orders flops as a path that always steps to the nearest flop not yet
# taken, starting from the one nearest to x y. Against a snake through
# 50 um columns of the band this took a fifth off the scan wire and the
# placed top's global route overflow from 854 tracks to 40.
proc nearest_path {flops x y} {
  set left {}
  foreach inst $flops { lappend left [list $inst {*}[$inst getLocation]] }
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

# Chain order of the partition, one list of flop names per scan input
proc read_partition_chains {path} {
  set chains [dict create]
  set in [open $path]
  set current ""
  while {[gets $in line] >= 0} {
    if {[regexp {^chain \d+ (\S+) \S+ \d+$} $line -> current]} {
      dict set chains $current {}
    } elseif {$current ne "" && [string trim $line] ne ""} {
      dict lappend chains $current [string trim $line]
    }
  }
  close $in
  if {[dict size $chains] == 0} { error "scan_chains: no chain in $path" }
  return $chains
}

# Takes a pin off its tie cell or dangling net and puts it on net.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} return
  foreach other [$old getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      if {[string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
        $other disconnect
        remove_idle_tie $driver
      }
    }
  }
  drop_net_if_empty $old
}

# A buffer at a port, placed at its pin and legalized with the rest
proc port_buffer {name port_bterm input_net output_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  lassign [$port_bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Reads PARTITION:CHAIN[,CHAIN] for each clk chain and returns, per chain,
# its list of {partition inner_chain flops}. Every chain of every partition
# must be taken exactly once.
proc partition_segments {segments partition_chains} {
  set block [ord::get_db_block]
  set plans {}
  set taken [dict create]
  foreach segment $segments {
    if {![regexp {^(\d+):(\d+(,\d+)*)$} $segment -> index inner_list]} {
      error "scan_chains: segment $segment is not PARTITION:CHAIN\[,CHAIN\]"
    }
    set sector [$block findInst "u_sector$index"]
    if {$sector eq "NULL"} { error "scan_chains: no partition u_sector$index" }
    set plan {}
    foreach inner [split $inner_list ,] {
      if {![dict exists $partition_chains "scan_in\[$inner\]"]} { error "scan_chains: the partition has no chain $inner" }
      if {[dict exists $taken $index:$inner]} { error "scan_chains: chain $inner of u_sector$index is taken twice" }
      dict set taken $index:$inner 1
      lappend plan [list $sector $inner [dict get $partition_chains "scan_in\[$inner\]"]]
    }
    lappend plans $plan
  }

  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mor_sector"} { incr partitions }
  }
  set expected [expr {$partitions * [dict size $partition_chains]}]
  if {[dict size $taken] != $expected} {
    error "scan_chains: the segments take [dict size $taken] of the partitions' $expected chains"
  }
  return $plans
}

proc stitch_top_chains {partition_chain_file segments report} {
  set block [ord::get_db_block]
  set plans [partition_segments $segments [read_partition_chains $partition_chain_file]]
  set clk_chains [llength $plans]

  # scan flops by clock
  set core_flops {}
  set cfg_flops {}
  foreach inst [scan_flops] {
    switch [clock_port_of $inst] {
      clk { lappend core_flops $inst }
      cfg_clk { lappend cfg_flops $inst }
      default { error "scan_chains: [$inst getName] is clocked by neither clk nor cfg_clk" }
    }
  }

  # band sizes that even out the whole chains
  set segment_lengths {}
  foreach plan $plans {
    set length 0
    foreach segment $plan { incr length [llength [lindex $segment 2]] }
    lappend segment_lengths $length
  }
  set total [expr {[llength $core_flops] + [tcl::mathop::+ {*}$segment_lengths]}]
  set shares {}
  set given 0
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set whole [expr {($chain + 1) * $total / $clk_chains - $chain * $total / $clk_chains}]
    set share [expr {$whole - [lindex $segment_lengths $chain]}]
    if {$share < 0} { error "scan_chains: chain $chain is full inside the partition" }
    lappend shares $share
    incr given $share
  }
  if {$given != [llength $core_flops]} { error "scan_chains: bands hold $given flops of [llength $core_flops]" }

  # Short bands, those of chains that run through two partition chains,
  # take a compact block of the east strip's flops at the height of their
  # partition's pin. As slices of all flops north to south they were about
  # 25 um high and ran the whole width, so three chains ran lengthwise through
  # the middle SRAM channel, where the lookup paths of sectors 1 and 2 meet.
  set east_edge 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "mor_sector"} {
      set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
    }
  }
  set mean_share [expr {double([llength $core_flops]) / $clk_chains}]
  set bands [dict create]
  set free [dict create]
  foreach inst $core_flops { dict set free $inst 1 }
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set share [lindex $shares $chain]
    if {$share >= $mean_share / 2} continue
    lassign [lindex [lindex $plans $chain] end] sector inner
    set pin_y [lindex [[$sector findITerm "scan_out\[$inner\]"] getAvgXY] 2]
    set nearby {}
    foreach inst [dict keys $free] {
      lassign [$inst getLocation] x y
      if {$x < $east_edge} continue
      lappend nearby [list $inst [expr {($x - $east_edge) + abs($y - $pin_y)}]]
    }
    if {[llength $nearby] < $share} { error "scan_chains: the east strip has [llength $nearby] free flops for chain $chain" }
    set band [lmap item [lrange [lsort -integer -index 1 $nearby] 0 [expr {$share - 1}]] {lindex $item 0}]
    foreach inst $band { dict unset free $inst }
    dict set bands $chain $band
  }

  # The long bands split the other flops north to south.
  set by_height {}
  foreach inst [dict keys $free] { lappend by_height [list $inst [lindex [$inst getLocation] 1]] }
  set by_height [lmap item [lsort -integer -decreasing -index 1 $by_height] {lindex $item 0}]

  set out [open $report w]
  set first 0
  for {set chain 0} {$chain <= $clk_chains} {incr chain} {
    if {$chain < $clk_chains} {
      set share [lindex $shares $chain]
      if {[dict exists $bands $chain]} {
        set band [dict get $bands $chain]
      } else {
        set band [lrange $by_height $first [expr {$first + $share - 1}]]
        incr first $share
      }
      set plan [lindex $plans $chain]
      lassign [lindex $plan end] sector inner
      set start [list [[$sector getBBox] xMax] [lindex [[$sector findITerm "scan_out\[$inner\]"] getAvgXY] 2]]
    } else {
      set band $cfg_flops
      set plan {}
      set start [lrange [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 1 2]
    }
    set band [nearest_path $band {*}$start]
    set span 0
    foreach from [lrange $band 0 end-1] to [lrange $band 1 end] {
      lassign [$from getLocation] x0 y0
      lassign [$to getLocation] x1 y1
      incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_chains: no scan port for chain $chain" }
    set names {}

    # scan input buffer
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    port_buffer "scan_chain_${chain}_in_buf" $scan_in [port_net $block "scan_in\[$chain\]"] $previous

    foreach segment $plan {
      lassign $segment sector inner flops
      move_pin [$sector findITerm "scan_in\[$inner\]"] $previous
      set previous [output_net $block $sector "scan_out\[$inner\]"]
      foreach flop $flops { lappend names "[$sector getName]/$flop" }
    }
    foreach inst $band {
      move_pin [$inst findITerm SCD] $previous
      set q_pin [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "Q_N"}]
      set previous [output_net $block $inst $q_pin]
      lappend names [$inst getName]
    }

    # scan output buffer in place of the tie cell
    set old [$scan_out getNet]
    set port [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $scan_out disconnect
    $scan_out connect $port
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
          error "scan_chains: scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        $iterm disconnect
        remove_idle_tie $driver
      }
      drop_net_if_empty $old
    }
    port_buffer "scan_chain_${chain}_out_buf" $scan_out $previous $port

    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names { puts $out $name }
    utl::info FLW 925 [format "scan_chains: chain %d, %d flops, %d of them the top's over %.0f um" \
      $chain [llength $names] [llength $band] [expr {$span / 1000.0}]]
  }
  close $out

  # Every scan output port must now be driven by its chain.
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_chain_\d+_out$} [$net getName]]} {
      error "scan_chains: [$bterm getName] is not on a chain"
    }
  }
}
