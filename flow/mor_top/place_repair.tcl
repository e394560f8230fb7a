# mor_top setup repair on the placement, then the placed design for other tools

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Setup repair leaves a few nets over the slew and load limits behind its
# new buffers. The electrical repair that mends them slows the test-mode
# reset fan-out again, so a last setup pass follows it.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
utl::info FLW 922 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(RESULTS_DIR)/3_place.v
