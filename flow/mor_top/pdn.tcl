# mor_top power grid: met1 rails and met4 straps over the top's own cells,
# met5 straps across the whole die

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met4 offset puts one strap of each net into the 25 um strip west of
# the partitions, which holds the link buffers. The met4 straps stand
# 54.28 um apart, twice the first pitch: with the straps and their via
# stacks at 27.14 um, global routing overflowed met2 and met4 by a track
# in the east strip and the column channel, while the top's drop was 0.23%
# of its 2% share. Release 4.0 sets its own pitch (MOR_MET4_PITCH). The
# met5 straps run out to the west and east edges, where the supply enters.
# They are twice the platform's pitch apart, which left global routing the
# met5 tracks over the SRAMs that the lanes need. Fed from both ends, a
# 2.2 mm strap then drops about 0.4% of the supply at 100 mW for the whole
# die, an estimate.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
set met4_pitch 54.28
if {[info exists ::env(MOR_MET4_PITCH)]} { set met4_pitch $::env(MOR_MET4_PITCH) }
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset 4.0
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros
# The SRAM rings and the partitions' met4 straps join the met5 straps that
# cross them. Neither gets straps of its own from the top.
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_8x1024_8 -voltage_domains CORE -halo 2.5 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name sector -macro -cells mor_sector -voltage_domains CORE -halo 2.5 -grid_over_boundary
add_pdn_connect -grid sector -layers {met4 met5}
