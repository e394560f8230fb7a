# Decap and filler cells before detailed routing

# Decap cells placed after routing can come too close to its wires, so every
# gap is filled now: decaps where they fit, plain fillers in gaps of one or
# two sites. The fill stage after routing then finds nothing left to fill.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
