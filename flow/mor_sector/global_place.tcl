# mor_sector after global placement: scan chains, spares, port buffers

source $::env(MOR_ROOT)/flow/common/scan.tcl
source $::env(MOR_ROOT)/flow/common/spares.tcl

# Bands of 25 um columns keep each link of a chain within a few rows of
# cells, so the shift paths need little wire and little hold repair.
scan_stitch_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} 25.0 $::env(RESULTS_DIR)/scan_chains.txt

place_spare_cells 0.01 clk

# Ports are buffered here rather than before placement, so that the scan
# ports, which the stitch has just joined, get their buffers too. Each
# buffer is put at its pin and legalized with the rest.
buffer_ports

# The spares and port buffers join the supplies by the grid's own rules.
global_connect
