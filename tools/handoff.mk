# Hand-off views of both levels, collected in one folder a level

TOP_VIEWS_DIR := $(BUILD)/mor_top/views
HANDOFF := $(BUILD)/handoff

# Views of the routed top for chip integration, one corner a session
$(TOP_VIEWS_DIR)/mor_top.lef $(TOP_VIEWS_DIR)/mor_top_slow.lib $(TOP_VIEWS_DIR)/mor_top_typical.lib \
    $(TOP_VIEWS_DIR)/mor_top_fast.lib &: \
    $(TOP_RESULTS)/6_final.odb flow/mor_top/views.tcl constraints/mor_top.func.sdc $(SRAM_LIB) \
    $(SECTOR_VIEWS)/mor_sector_slow.lib $(SECTOR_VIEWS)/mor_sector_typical.lib $(SECTOR_VIEWS)/mor_sector_fast.lib
	mkdir -p $(TOP_VIEWS_DIR)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEWS_DIR) \
	  VIEW_SRAM_LIB=$(SRAM_LIB) VIEW_SECTOR_DIR=$(SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/views.tcl > $(TOP_VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done

.PHONY: top-views handoff
top-views: $(TOP_VIEWS_DIR)/mor_top.lef

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level
handoff: sector-gds sector-views top-gds top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mor_sector $(HANDOFF)/mor_top
	cp $(SECTOR_FINAL_GDS) $(SECTOR_FINAL_NETLIST) $(HANDOFF)/mor_sector/
	cp $(SECTOR_VIEWS)/mor_sector.lef $(SECTOR_VIEWS)/mor_sector_*.lib $(SECTOR_VIEWS)/mor_sector_*.spef $(HANDOFF)/mor_sector/
	cp constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc $(HANDOFF)/mor_sector/
	cp $(TOP_FINAL_GDS) $(TOP_FINAL_NETLIST) $(HANDOFF)/mor_top/
	cp $(TOP_VIEWS_DIR)/mor_top.lef $(TOP_VIEWS_DIR)/mor_top_*.lib $(TOP_VIEWS_DIR)/mor_top_*.spef $(HANDOFF)/mor_top/
	cp constraints/mor_top.func.sdc constraints/mor_top.shift.sdc $(HANDOFF)/mor_top/
	ls -l $(HANDOFF)/mor_sector $(HANDOFF)/mor_top
