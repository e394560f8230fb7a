# mor_sector after detailed placement: the placed design for other tools

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(RESULTS_DIR)/3_place.v
