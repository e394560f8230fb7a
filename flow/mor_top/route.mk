# mor_top from the clock tree to the GDS

# clock tree
# Timing is repaired in the hook, once the constraints have been read again
# against the built tree, so the flow's own repair is skipped.
export PRE_CTS_TCL = $(MOR_ROOT)/flow/common/tie_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MOR_TOP_FLOW)/cts.tcl
export MOR_FLOW_SDC = $(MOR_ROOT)/constraints/mor_top.flow.sdc

# Hold is repaired at the fast corner with this much in hand, for the
# difference between the flow's wire estimate and the extracted minimum RC.
export HOLD_SLACK_MARGIN = 0.1

# global route
# The router's rip-up and reroute still lowered the overflow at its 30th
# iteration (25, 22, 16, 13 tracks), so it gets more iterations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(MOR_TOP_FLOW)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MOR_TOP_FLOW)/antennas.tcl

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(MOR_ROOT)/flow/common/decap.tcl

# fill
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# GDS
# The SRAM's GDS is the kit's. The partition's GDS comes from its own flow,
# with its pin shapes already copied to drawn metal.
export MOR_SECTOR_GDS ?= $(MOR_BUILD)/mor_sector/flow/results/sky130hd/mor_sector/base/6_final.gds
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds \
  $(MOR_SECTOR_GDS)
