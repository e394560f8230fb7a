# mor_sector floorplan: pins by data flow, then scan flops

source $::env(MOR_ROOT)/flow/common/pins.tcl
source $::env(MOR_ROOT)/flow/common/scan.tcl

# West edge, north to south: candidates 0 and 1 of the beat, the control
# and threshold inputs with the clock in the middle, candidates 2 and 3.
# Each chain's scan input sits at the band of the core that its chain
# covers (chain 0 northmost).
set west [list scan_in\[0\]]
lappend west {*}[bus_bits in_data 0 127]
lappend west scan_in\[1\] in_first in_valid in_enable {*}[bus_bits in_crossing 0 11]
lappend west {*}[bus_bits thr_fraction 0 4] {*}[bus_bits thr_min_stations 0 2]
lappend west rst_n clk scan_en scan_in\[2\]
lappend west {*}[bus_bits in_data 128 255] scan_in\[3\]

# East edge, north to south: lanes 0 and 1, the crossing number and frame
# marks, lanes 2 and 3; scan outputs as on the west edge.
proc lane_pins {lane} {
  list out_valid\[$lane\] {*}[bus_bits out_index [expr {10 * $lane}] [expr {10 * $lane + 9}]] \
    {*}[bus_bits out_info [expr {17 * $lane}] [expr {17 * $lane + 16}]]
}
set east [list scan_out\[0\] {*}[lane_pins 0] {*}[lane_pins 1] scan_out\[1\]]
lappend east out_first out_link_valid {*}[bus_bits out_crossing 0 11]
lappend east scan_out\[2\] {*}[lane_pins 2] {*}[lane_pins 3] scan_out\[3\]

place_edge_pins west met3 $west
place_edge_pins east met3 $east
check_pins_placed

scan_replace_flops scan_en
