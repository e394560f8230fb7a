# mor_top after global placement: scan chains, then the SRAM pin buffers

source $::env(MOR_ROOT)/flow/common/scan.tcl
source $::env(MOR_TOP_FLOW)/scan_chains.tcl

stitch_top_chains $::env(MOR_SECTOR_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
source $::env(MOR_TOP_FLOW)/sram_buffers.tcl

# the port buffers of the chains join the supplies
global_connect
