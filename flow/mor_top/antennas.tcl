# mor_top antenna repair on the global routes

source $::env(MOR_ROOT)/flow/common/antennas.tcl

# Nets from the top's logic to a partition's west pins cross the partition
# on met5, and the repair's own diodes do not cover 700 um of met5 ending at
# an inv_1. Each gate that still breaks a rule is resized within its family
# until its gate area, with a third in hand, brings the ratio under the
# limit.
proc gate_area {master} {
  set area 0.0
  foreach pair [[[$master findMTerm A] getDefaultAntennaModel] getGateArea] {
    set area [expr {$area + [lindex $pair 0]}]
  }
  return $area
}

proc violating_gates {report} {
  set in [open $report]
  set pin ""
  set partial 0.0
  set found [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst mterm]} {
      set pin [list $inst $mterm]
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $pin ne ""} {
      set factor [expr {$partial / max($required, 1e-6)}]
      if {![dict exists $found $pin] || [dict get $found $pin] < $factor} { dict set found $pin $factor }
    }
  }
  close $in
  return $found
}

set resized 0
dict for {pin factor} [violating_gates $::env(REPORTS_DIR)/grt_antennas.log] {
  lassign $pin inst_name mterm
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || $mterm ne "A" || [$inst isDoNotTouch]} continue
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__(?:inv|buf|clkbuf|clkinv))_(\d+)$} [$master getName] -> family]} continue
  set need [expr {[gate_area $master] * $factor * 1.33}]
  foreach drive {2 4 6 8 12 16} {
    set bigger [[ord::get_db] findMaster ${family}_$drive]
    if {$bigger ne "NULL" && [gate_area $bigger] >= $need} {
      replace_cell [get_cells $inst_name] [$bigger getName]
      incr resized
      break
    }
  }
}
utl::info FLW 926 "antennas: $resized gates resized for the antenna rules"

if {$resized} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_resized.log
}
