# mor_top: layout targets

TOP_FLOW_DIR := $(BUILD)/mor_top/flow
TOP_RESULTS := $(TOP_FLOW_DIR)/results/sky130hd/mor_top/base
TOP_REPORTS := $(TOP_FLOW_DIR)/reports/sky130hd/mor_top/base
TOP_SRAM_LEF := $(BUILD)/mor_top/sram/$(SRAM).lef
TOP_SECTOR_VIEWS ?= $(BUILD)/mor_sector/views
TOP_SECTOR_LEF := $(TOP_SECTOR_VIEWS)/mor_sector.lef
TOP_VIEWS := $(TOP_SRAM_LEF) $(SRAM_LIB) $(TOP_SECTOR_LEF) $(TOP_SECTOR_VIEWS)/mor_sector_slow.lib \
  $(TOP_SECTOR_VIEWS)/mor_sector_fast.lib
TOP_PLACED_DEF := $(TOP_RESULTS)/3_place.def
TOP_PLACED_NETLIST := $(TOP_RESULTS)/3_place.v
TOP_PLACE_REPORT := $(BUILD)/mor_top/place_timing.txt
TOP_FINAL_DEF := $(TOP_RESULTS)/6_final.def
TOP_FINAL_NETLIST := $(TOP_RESULTS)/6_final.v
TOP_FINAL_GDS := $(TOP_RESULTS)/6_final.gds
TOP_FINAL_REPORT := $(BUILD)/mor_top/final_timing/summary.txt
# GDS layers of met3 and met5, which hold the signal and supply pins
TOP_PIN_LAYERS := 70 72
TOP_CONGESTION_REPORT := $(BUILD)/mor_top/place_congestion.txt
TOP_FLOORPLAN_SCRIPTS := flow/mor_top/config.mk flow/mor_top/floorplan.tcl flow/mor_top/macro_place.tcl \
  flow/mor_top/pins.tcl flow/mor_top/tapcell.tcl flow/mor_top/regions.tcl flow/mor_top/pdn.tcl \
  flow/mor_top/supply_pins.tcl flow/common/scan.tcl
TOP_CTS_SCRIPTS := flow/mor_top/route.mk flow/mor_top/cts.tcl flow/mor_top/clock_arrivals.tcl constraints/mor_top.flow.sdc tools/top.mk
TOP_GRT_SCRIPTS := flow/mor_top/global_route.tcl flow/mor_top/antennas.tcl flow/common/antennas.tcl
TOP_ROUTE_SCRIPTS := flow/common/decap.tcl
TOP_PLACE_SCRIPTS := flow/mor_top/blockages.tcl flow/mor_top/global_place.tcl flow/mor_top/scan_chains.tcl \
  flow/mor_top/sram_buffers.tcl flow/mor_top/place_repair.tcl $(SECTOR_RESULTS)/scan_chains.txt

# The SRAM's LEF with gate areas on its inputs, for the antenna rules
$(TOP_SRAM_LEF): $(SRAM_LEF) flow/mor_top/sram_lef.py
	python3 flow/mor_top/sram_lef.py $< $@

.PHONY: top-floorplan top-place top-timing top-congestion top-image top-cts top-grt top-route
.PHONY: top-final top-gds top-final-timing top-route-image
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_PLACED_DEF) $(TOP_PLACED_NETLIST)
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST)
top-gds: $(TOP_FINAL_GDS)
top-final-timing: $(TOP_FINAL_REPORT)
top-route-image: runs/mor_top_route.png
top-timing: $(TOP_PLACE_REPORT)
top-congestion: $(TOP_CONGESTION_REPORT)
top-image: runs/mor_top_place.png

# layout picture of the placed top
runs/mor_top_place.png: $(TOP_PLACED_DEF) flow/mor_top/picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp IMAGE_DEF=$(TOP_PLACED_DEF) IMAGE_PNG=$@ \
	  IMAGE_LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(TOP_SRAM_LEF) $(TOP_SECTOR_LEF)" \
	  openroad -exit -no_init flow/mor_top/picture.tcl > $(BUILD)/mor_top/image.log 2>&1 || { tail -20 $(BUILD)/mor_top/image.log; exit 1; }

# layout picture of the routed top
runs/mor_top_route.png: $(TOP_FINAL_DEF) flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	  IMAGE_LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(TOP_SRAM_LEF) $(TOP_SECTOR_LEF)" \
	  openroad -exit -no_init flow/common/image.tcl > $(BUILD)/mor_top/route_image.log 2>&1 || { tail -20 $(BUILD)/mor_top/route_image.log; exit 1; }
