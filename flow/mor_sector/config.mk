# mor_sector: sector partition, hardened once and placed four times

export MOR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MOR_BUILD ?= $(MOR_ROOT)/build

export DESIGN_NAME = mor_sector
export DESIGN_NICKNAME = mor_sector
export PLATFORM = sky130hd
export WORK_HOME = $(MOR_BUILD)/mor_sector/flow

# synthesis
export SYNTH_NETLIST_FILES = $(MOR_BUILD)/mor_sector/synth/mor_sector.v
export SDC_FILE = $(MOR_ROOT)/constraints/mor_sector.flow.sdc

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# floorplan
# The outline is fixed, because the top places four copies and the ECO
# keeps it. From the synthesis at SLOTS = 8 (check_floorplan.py --derive):
# 117,275 um2 of cells with every flop counted as its scan twin, so
# 244,300 um2 of core at 48%. At 2:1 that is 696.44 x 350.88 um (129 rows).
# The die adds 5.52 um (12 sites) west and east for the pins and 5.44 um
# (2 rows) north and south for the ends of the straps.
export DIE_AREA = 0 0 707.48 361.76
export CORE_AREA = 5.52 5.44 701.96 356.32
export MOR_START_UTILIZATION = 48
export MOR_UTILIZATION_TOLERANCE = 1.5
export MOR_ASPECT = 2.0
export MOR_CORE_MARGIN = 5.52 5.44
export POST_FLOORPLAN_TCL = $(MOR_ROOT)/flow/mor_sector/floorplan.tcl

# pins
export MOR_PIN_LAYER = met3
export MOR_PINS_WEST = clk rst_n in_* thr_* scan_en scan_in*
export MOR_PINS_EAST = out_* scan_out*
export MOR_SUPPLY_PIN_LAYER = met4

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# power grid
export PDN_TCL = $(MOR_ROOT)/flow/mor_sector/pdn.tcl

# scan
export MOR_SCAN_CHAINS = 4

# placement
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(MOR_ROOT)/flow/mor_sector/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(MOR_ROOT)/flow/common/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(MOR_ROOT)/flow/mor_sector/detail_place.tcl

# clock tree, routing and fill
include $(MOR_ROOT)/flow/mor_sector/route.mk
