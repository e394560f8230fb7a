# ECO of the top: the frozen routed top with the ECO partition's views and GDS

TOP_ECO := $(BUILD)/mor_top_eco
TOP_ECO_RESULTS := $(TOP_ECO)/flow/results/sky130hd/mor_top/base
# ECO_SECTOR_VIEWS and ECO_SECTOR_FINAL come from the partition ECO
ECO_SECTOR_GDS := $(ECO_SECTOR_FINAL)/6_final.gds
TOP_ECO_REPORT := $(TOP_ECO)/final_timing/summary.txt
TOP_ECO_VIEWS := $(TOP_ECO)/views

# Timing at the new views; the database is taken over when nothing fails.
$(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.odb &: \
    $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_REPORT) $(ECO_SECTOR_VIEWS)/mor_sector_slow.lib \
    $(ECO_SECTOR_VIEWS)/mor_sector_fast.lib flow/mor_top/eco_timing.tcl constraints/mor_top.flow.sdc
	mkdir -p $(@D) $(TOP_ECO)
	MOR_SRAM_LIB=$(SRAM_LIB) ECO_SECTOR_VIEWS=$(ECO_SECTOR_VIEWS) ECO_START=$(TOP_RESULTS)/6_final.odb \
	  MOR_FLOW_SDC=constraints/mor_top.flow.sdc ECO_SPEF_SLOW=$(TOP_RESULTS)/6_final_slow.spef \
	  ECO_SPEF_FAST=$(TOP_RESULTS)/6_final_fast.spef ECO_DEF=$(TOP_ECO_RESULTS)/6_final.def \
	  $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/eco_timing.tcl > $(TOP_ECO)/eco_timing.log 2>&1 \
	  || { tail -30 $(TOP_ECO)/eco_timing.log; exit 1; }
	grep "^eco:" $(TOP_ECO)/eco_timing.log
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	  $(TOP_RESULTS)/scan_chains.txt $(@D)/

# GDS with the ECO partition merged in
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.def $(ECO_SECTOR_GDS) flow/common/gds_pins.py
	mkdir -p $(TOP_ECO)/flow/logs/sky130hd/mor_top/base $(TOP_ECO)/flow/objects/sky130hd/mor_top/base
	$(call orfs,mor_top) WORK_HOME=$(CURDIR)/$(TOP_ECO)/flow MOR_SECTOR_VIEWS=$(CURDIR)/$(ECO_SECTOR_VIEWS) \
	  MOR_SECTOR_GDS=$(CURDIR)/$(ECO_SECTOR_GDS) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(TOP_PIN_LAYERS)" -r flow/common/gds_pins.py

# timing of the ECO top on extracted wires, both modes, each corner
$(TOP_ECO_REPORT): $(TOP_ECO_RESULTS)/6_final.odb flow/mor_top/report_stage.tcl flow/mor_top/clock_arrivals.tcl \
    constraints/mor_top.func.sdc constraints/mor_top.shift.sdc
	mkdir -p $(@D)
	for mode in func shift; do for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) MOR_TOP_FLOW=$(CURDIR)/flow/mor_top MOR_SECTOR_VIEWS=$(CURDIR)/$(ECO_SECTOR_VIEWS) \
	    MOR_SRAM_LIB=$(CURDIR)/$(SRAM_LIB) REPORT_DATABASE=$(TOP_ECO_RESULTS)/6_final.odb REPORT_CORNER=$$corner \
	    REPORT_SDC=constraints/mor_top.$$mode.sdc REPORT_PARASITICS=extracted REPORT_SPEF=$(@D)/$$corner.spef \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/report_stage.tcl > $(@D)/$${mode}_$$corner.txt 2>&1 \
	    || { tail -20 $(@D)/$${mode}_$$corner.txt; exit 1; }; \
	done; done
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(TOP_ECO_RESULTS)/6_final_$$corner.spef; done
	grep -H -E "^(wns|tns|hold wns|setup violating|hold violating|clock pin|clk flops|SRAM|partition reg)" $(@D)/*_*.txt > $@
	cat $@

# views of the ECO top, one corner a session
$(TOP_ECO_VIEWS)/mor_top.lef $(TOP_ECO_VIEWS)/mor_top_slow.lib $(TOP_ECO_VIEWS)/mor_top_typical.lib \
    $(TOP_ECO_VIEWS)/mor_top_fast.lib &: \
    $(TOP_ECO_RESULTS)/6_final.odb flow/mor_top/views.tcl constraints/mor_top.func.sdc $(SRAM_LIB) \
    $(ECO_SECTOR_VIEWS)/mor_sector_slow.lib $(ECO_SECTOR_VIEWS)/mor_sector_typical.lib $(ECO_SECTOR_VIEWS)/mor_sector_fast.lib
	mkdir -p $(TOP_ECO_VIEWS)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(TOP_ECO_RESULTS)/6_final.odb VIEW_DIR=$(TOP_ECO_VIEWS) \
	  VIEW_SRAM_LIB=$(SRAM_LIB) VIEW_SECTOR_DIR=$(ECO_SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/views.tcl > $(TOP_ECO_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_ECO_VIEWS)/$$corner.log; exit 1; }; \
	done

.PHONY: eco-top eco-top-timing eco-top-views
eco-top: $(TOP_ECO_RESULTS)/6_final.gds
eco-top-timing: $(TOP_ECO_REPORT)
eco-top-views: $(TOP_ECO_VIEWS)/mor_top.lef
