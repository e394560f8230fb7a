# Release 1.1 ECO of the sector partition: spare gates wired in by the map,
# then the changed nets routed again. No cell is added, moved or resized,
# and fill stays, so only metal and via masks change.

source $::env(MOR_ROOT)/flow/mor_sector_eco/common.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set places_before [instance_places]
set pins_before [net_pins]

proc map_net {reference} {
  global block
  if {[regexp {^net:(.+)$} $reference -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "edit.tcl: no net $name" }
    return $net
  }
  if {[regexp {^new:(.+)$} $reference -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
  }
  error "edit.tcl: $reference is not a net of the map"
}

# spare gates
# A spare's input leaves its cluster's tie only for a signal; "low" keeps it.
set used 0
set in [open $::env(ECO_MAP)]
while {[gets $in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      set inst [$block findInst [lindex $words 2]]
      if {$inst eq "NULL" || ![$inst isDoNotTouch]} { error "edit.tcl: [lindex $words 2] is no spare gate" }
      $inst setDoNotTouch 0
      foreach connection [lrange $words 8 end] {
        lassign [split $connection =] pin reference
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "edit.tcl: [lindex $words 2] has no pin $pin" }
        if {$reference eq "low"} continue
        if {$reference eq "high"} {
          # the high output of the gate's own cluster tie
          regexp {^spare_(\d+)_} [lindex $words 2] -> cluster
          set tie [$block findInst spare_${cluster}_tie]
          set high [$tie findITerm HI]
          if {[$high getNet] eq "NULL"} { $high connect [odb::dbNet_create $block spare_${cluster}_high] }
          $iterm disconnect
          $iterm connect [$high getNet]
          continue
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && ![string match spare_*_low [$old getName]]} {
          error "edit.tcl: [lindex $words 2]/$pin is in use on [$old getName]"
        }
        $iterm disconnect
        $iterm connect [map_net $reference]
      }
      incr used
    }
    move {
      lassign [lrange $words 2 5] name pin from to
      set iterm [[$block findInst $name] findITerm $pin]
      if {[$iterm getNet] ne [map_net $from]} { error "edit.tcl: $name/$pin is not on $from" }
      $iterm disconnect
      $iterm connect [map_net $to]
    }
    lane - \# {}
    default { error "edit.tcl: a line of the map is not read: $line" }
  }
}
close $in
puts "spare gates wired in: $used"

# Nothing may have moved or changed its cell.
if {[instance_places] ne $places_before} { error "edit.tcl: a cell was added, moved or resized" }

# routes
# Only the nets whose pins changed are routed again. Every other wire stays
# as it is, although the detailed router may still move neighbours' wires
# where it needs their tracks.
set changed [write_changed_nets $pins_before $::env(ECO_NETS)]
set in [open $::env(ECO_NETS)]
set names [split [string trim [read $in]] \n]
close $in
puts "nets with changed pins: $changed"

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
puts "nets routed without wire: [reroute_nets $names]"

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt

# Diodes would be new cells, so antenna violations stop the stage.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log]
puts "antenna violations: $violations"
if {$violations != 0} { error "edit.tcl: $violations antenna violations, which this ECO cannot repair with cells" }
if {[instance_places] ne $places_before} { error "edit.tcl: routing changed a cell" }

write_db $::env(ECO_DATABASE)
