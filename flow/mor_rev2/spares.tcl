# Release 2.0, first step: spare clusters and load splits in the routed
# database, every existing cell held in place

source $::env(MOR_ROOT)/flow/mor_sector_eco/common.tcl

read_db $::env(REV2_START)
source $::env(MOR_ROOT)/flow/common/tie_padding.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins_before [net_pins]

# fill and decap out of the way
set taken [take_fill]
set fill [open $::env(REV2_FILL) w]
foreach item $taken { puts $fill $item }
close $fill
puts "fill and decap cells taken out: [llength $taken]"

# plan
set clusters {}
set splits {}
set in [open $::env(REV2_PLAN)]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    cluster { lappend clusters [lrange $words 1 end] }
    split { lappend splits [lrange $words 1 end] }
    default { error "spares.tcl: a line of the plan is not read: $line" }
  }
}
close $in

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Last-level nets of the free-running clock: nets whose every load is a
# flip-flop's clock pin and that reach the clock port through buffers and
# an even number of inverters. Each spare flop joins the one with the
# nearest sink, so that a later change needs no clock wiring. A net takes
# one spare flop at most, and a spare flop farther than the stub limit from
# any free net's sink is left out, since its wire would slow the clock edge
# at its own pin and at the net's other sinks.
# With REV2_CLOCK_GATE_LEAVES set, a net may also drive clock gates, for a
# level whose registers sit behind gates almost all.
proc free_running_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set sink_cells {__s?df}
  if {[info exists ::env(REV2_CLOCK_GATE_LEAVES)] && $::env(REV2_CLOCK_GATE_LEAVES)} { set sink_cells {__(s?df|sdlclkp)} }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {CLOCK SIGNAL}} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp $sink_cells [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} { set leaf 0; break }
      lappend sinks [centre [$iterm getInst]]
    }
    if {!$leaf || [llength $sinks] == 0 || [llength [$net getBTerms]]} continue
    set stage $net
    set inversions 0
    set free 0
    for {set depth 0} {$depth < 32} {incr depth} {
      set bterms [$stage getBTerms]
      if {[llength $bterms] && [[lindex $bterms 0] getName] eq $port} {
        set free [expr {$inversions % 2 == 0}]
        break
      }
      set output [$stage getFirstOutput]
      if {$output eq "NULL"} break
      set master [[$output getInst] getMaster]
      if {![regexp {__(clkbuf|buf|bufbuf|clkinv|inv)_\d+$} [$master getName] -> kind]} break
      if {[string match *inv $kind]} { incr inversions }
      set stage [[[$output getInst] findITerm A] getNet]
      if {$stage eq "NULL"} break
    }
    if {$free} { lappend leaves [list $net $sinks] }
  }
  return $leaves
}

# load splits
# A register whose present load leaves it too little reach gives all its
# loads to a new buffer beside it, so that a later change can still tap it.
set added {}
set index 0
foreach item $splits {
  while {[$block findInst split_${index}_buffer] ne "NULL"} { incr index }
  lassign $item name master_name
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { error "spares.tcl: split flop $name not found" }
  set output [$flop findITerm Q]
  set net [$output getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] split_${index}_buffer]
  set new_net [odb::dbNet_create $block split_${index}]
  set moved 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "split $name: $moved loads to split_${index}_buffer"
  incr index
}

# spare clusters
# Each cluster's gates and flop take their inputs from the cluster's own tie
# cell. Gates are dont_touch so that repair leaves them alone.
set kinds {
  and2 sky130_fd_sc_hd__and2_2
  or2 sky130_fd_sc_hd__or2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  inv sky130_fd_sc_hd__inv_2
  buf4 sky130_fd_sc_hd__buf_4
  mux2 sky130_fd_sc_hd__mux2_2
}
set spare_count 0
set targets {}
set flops {}
foreach item $clusters {
  lassign $item name x_um y_um with_flop
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend added $tie

  set members $kinds
  if {$with_flop} { lappend members flop sky130_fd_sc_hd__sdfxtp_1 }
  foreach {kind master_name} $members {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    if {$kind eq "flop"} {
      lappend flops $inst
    } else {
      $inst setDoNotTouch 1
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] [list $x $y]
    lappend added $inst
    incr spare_count
  }
}
puts "spare cells: $spare_count in [llength $clusters] clusters"

# new cells legalized among the locked ones
set faults [legalize_cells $added]
if {$faults} { error "spares.tcl: $faults placement faults after legalization" }
set worst 0
foreach inst $added {
  if {![dict exists $targets [$inst getName]]} continue
  set worst [expr {max($worst, [distance [dict get $targets [$inst getName]] [$inst getLocation]])}]
}
puts [format "largest move of a spare from its cluster's place: %.1f um" [expr {double($worst) / $dbu}]]

# spare flops on the clock tree, from where they were legalized
# Every free-running clock of the level is offered, so that a spare beside
# the register port joins cfg_clk.
set leaves {}
foreach port $::env(REV2_CLOCK_PORTS) {
  set found [free_running_leaves $port]
  puts "last-level nets of the free-running $port: [llength $found]"
  if {[llength $flops] && [llength $found] == 0} { error "spares.tcl: no last-level net of $port" }
  lappend leaves {*}$found
}
set stub [expr {round($::env(REV2_CLOCK_STUB_UM) * $dbu)}]
set longest 0
set clocked 0
set joined {}
foreach inst $flops {
  set place [centre $inst]
  set nearest ""
  foreach leaf $leaves {
    if {[dict exists $joined [[lindex $leaf 0] getName]]} continue
    foreach sink [lindex $leaf 1] {
      set gap [distance $place $sink]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap [lindex $leaf 0]] }
    }
  }
  if {$nearest eq "" || [lindex $nearest 0] > $stub} {
    set added [lsearch -all -inline -not -exact $added $inst]
    odb::dbInst_destroy $inst
    continue
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [lindex $nearest 1]
  dict set joined [[lindex $nearest 1] getName] 1
  set longest [expr {max($longest, [lindex $nearest 0])}]
  incr clocked
}
puts [format "spare flops on the clock tree: %d of %d, farthest %.1f um from a sink of its net" $clocked [llength $flops] \
  [expr {double($longest) / $dbu}]]

set out [open $::env(REV2_LIST) w]
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $out
puts "nets changed: [write_changed_nets $pins_before $::env(REV2_NETS)]"

write_db $::env(REV2_DATABASE)
