# mor_top: four sector partitions, eight pT table SRAMs, sort and ports

export MOR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MOR_BUILD ?= $(MOR_ROOT)/build
export MOR_TOP_FLOW := $(MOR_ROOT)/flow/mor_top

export DESIGN_NAME = mor_top
export DESIGN_NICKNAME = mor_top
export PLATFORM = sky130hd
export WORK_HOME ?= $(MOR_BUILD)/mor_top/flow

# synthesis
export SYNTH_NETLIST_FILES ?= $(MOR_BUILD)/mor_top/synth/mor_top.v
export SDC_FILE ?= $(MOR_ROOT)/constraints/mor_top.flow.sdc

# macros
# Both SRAM views are run-time copies: the LEF with a gate area on each
# input (sram_lef.py), the Liberty with a looser slew limit on the address
# and mask pins (flow/common/sram_liberty.py). The sector views come from
# the partition's flow, and its LEF carries the gate areas of its inputs.
export MOR_SRAM_LEF ?= $(MOR_BUILD)/mor_top/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
export MOR_SRAM_LIB ?= $(MOR_BUILD)/common/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
export MOR_SECTOR_VIEWS ?= $(MOR_BUILD)/mor_sector/views
export MOR_SECTOR_LEF ?= $(MOR_SECTOR_VIEWS)/mor_sector.lef
export MOR_SECTOR_SLOW_LIB ?= $(MOR_SECTOR_VIEWS)/mor_sector_slow.lib
export MOR_SECTOR_FAST_LIB ?= $(MOR_SECTOR_VIEWS)/mor_sector_fast.lib
export ADDITIONAL_LEFS = $(MOR_SRAM_LEF) $(MOR_SECTOR_LEF)

# corners
# The SRAM has a typical view only, read at both corners, so every SRAM
# path is an estimate.
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MOR_SRAM_LIB) $(MOR_SECTOR_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MOR_SRAM_LIB) $(MOR_SECTOR_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The core's height holds the SRAM column: four rows of 446.46 um, channels
# of 71.04, 112.44 and 71.04 um between them, 51.86 um above and 45.70 um
# below (2137.92 um). The middle channel is the widest because the lookups
# of sectors 1 and 2 both have their data pins in it. From west to east the core holds the 25 um link strip, a
# partition, the 100 um gap to copy A, both copies with their 70 um channel
# and the east strip for the sort. The margin around the core is 12 sites
# and 2 rows. Channels and gaps were widened from the first estimate where
# global routing of the placed top overflowed.
export DIE_AREA = 0 0 2200 2150
export CORE_AREA = 5.52 5.44 2194.2 2143.36
export MOR_WEST_STRIP = 25
export MOR_SECTOR_CHANNEL = 30
export MOR_SRAM_GAP_WEST = 100
export MOR_SRAM_COLUMN_CHANNEL = 70
export MOR_SRAM_ROW_PITCHES = 517.5 558.9 517.5
export MOR_SRAM_GRID = 6.9
export MOR_SRAM_TOP_OFFSET = 0.8
export MOR_MACRO_HALO = 2.5
export MOR_MACRO_ORIENT = R0 MX
export MOR_PARTITIONS = mor_sector
export MOR_MAX_CHANNEL = 30
export POST_FLOORPLAN_TCL = $(MOR_TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = $(MOR_MACRO_HALO) $(MOR_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(MOR_TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(MOR_TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(MOR_TOP_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL = $(MOR_TOP_FLOW)/regions.tcl

# pins
export MOR_PIN_LAYER = met3
export MOR_PINS_WEST = sl*
export MOR_PINS_EAST = res_*
export MOR_PINS_NORTH = cfg_*
export MOR_PINS_SOUTH = clk rst_n test_mode scan_en scan_in* scan_out*
export MOR_SUPPLY_PIN_LAYER = met5

# scan
# Chains 0 to 10 are on clk and chain 11 on cfg_clk. The partitions hold
# 4 x 2,291 clk flops and the top about 4,140, so eleven clk chains hold
# about 1,210 each. Clk chain k takes the partition chains of entry k below
# (PARTITION:CHAIN[,CHAIN]), in the order that the partition's stitcher
# wrote, and then a band of the top's flops. Five chains take two partition
# chains and a short band, six take one and a long band. Partition 1 takes
# both of its pairs because the fewest of the top's flops lie beside it, so
# each band stays level with its partition.
export MOR_SCAN_CHAINS = 12
export MOR_SCAN_SEGMENTS = 0:0,1 0:2 0:3 1:0,1 1:2,3 2:0,1 2:2 2:3 3:0,1 3:2 3:3
export MOR_SCAN_SKIP = *.meta*
export MOR_SECTOR_CHAINS ?= $(MOR_BUILD)/mor_sector/flow/results/sky130hd/mor_sector/base/scan_chains.txt

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# power grid
export PDN_TCL = $(MOR_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MOR_TOP_FLOW)/supply_pins.tcl

# placement
# With the met4 straps 54.28 um apart, a density of 0.55 still left one
# gcell edge of the sort one track over the global router's reserve; at
# 0.50 none was left.
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 0
export PRE_GLOBAL_PLACE_TCL = $(MOR_TOP_FLOW)/blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(MOR_TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MOR_TOP_FLOW)/place_repair.tcl

# clock tree, routing and fill
include $(MOR_ROOT)/flow/mor_top/route.mk
