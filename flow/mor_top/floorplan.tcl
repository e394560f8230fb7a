# mor_top after the floorplan: scan flops

source $::env(MOR_ROOT)/flow/common/scan.tcl

# The first stage of every synchronizer stays a plain flop, out of the chains.
scan_replace_flops scan_en $::env(MOR_SCAN_SKIP)
