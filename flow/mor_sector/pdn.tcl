# mor_sector power grid: met1 rails and met4 straps, the straps being the
# partition's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The straps run over the whole height of the die, so the top's met5 straps
# can join them with via4 wherever they cross. A pitch of 40.8 um leaves
# nine met4 tracks in ten to signals, which route on met1 to met4 only.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.8 -offset 20.4 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
