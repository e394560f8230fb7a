# Spare cells for metal ECOs

# Spreads clusters over the core on a regular grid until the spares make up
# the given share of the instances. The flops are clocked by clock_port so
# that the tree reaches them.
proc place_spare_cells {share clock_port} {
  # One cluster: gates of each common kind, a mux and a scan flop, with
  # their inputs on one tie cell. Gates are dont_touch so that repair leaves
  # them. The flop stays free because the clock tree builder refuses a
  # dont_touch sink.
  set spare_cluster {
    nand2 sky130_fd_sc_hd__nand2_2
    nor2 sky130_fd_sc_hd__nor2_2
    and2 sky130_fd_sc_hd__and2_2
    or2 sky130_fd_sc_hd__or2_2
    inv sky130_fd_sc_hd__inv_2
    xor2 sky130_fd_sc_hd__xor2_1
    a21oi sky130_fd_sc_hd__a21oi_2
    mux2 sky130_fd_sc_hd__mux2_2
    flop sky130_fd_sc_hd__sdfxtp_1
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set logic 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr logic }
  }
  set per_cluster [expr {[llength $spare_cluster] / 2}]
  set clusters [expr {int(ceil($share * $logic / $per_cluster))}]

  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set rows [expr {max(1, round(sqrt($clusters * double($height) / $width)))}]
  set columns [expr {int(ceil(double($clusters) / $rows))}]

  set clock_net [[$block findBTerm $clock_port] getNet]
  set made 0
  for {set index 0} {$index < $clusters} {incr index} {
    set row [expr {$index / $columns}]
    set column [expr {$index % $columns}]
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]

    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${index}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm LO] connect $low

    foreach {kind master_name} $spare_cluster {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${index}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      incr made
    }
  }
  utl::info FLW 903 "place_spare_cells: $made spare cells in $clusters clusters for $logic instances"
}
