# mor_top layout, one rule a stage, each from the saved database before it

# Clock tree options of the layout tool. The partitions' insertion delay
# from their views is balanced by default. -max_sink_slew bounds the slew at
# every sink, the SRAM clock pins included: without it the builder drove
# those pins from buf_1 cells for delay, at 0.26 ns of slew at ss. A leaf
# cluster spans at most 100 um, and the skew is bounded, without which the
# builder spends skew on data paths.
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 100 \
  -max_slew 0.2 -max_sink_slew 0.22 -max_skew 0.15

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) constraints/mor_top.flow.sdc flow/mor_top/config.mk $(TOP_VIEWS)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	cp constraints/mor_top.flow.sdc $(@D)/1_2_yosys.sdc
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) do-floorplan

$(TOP_RESULTS)/3_place.odb $(TOP_PLACED_DEF) $(TOP_PLACED_NETLIST) &: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) do-place

# timing at placement, by path group
$(TOP_PLACE_REPORT): $(TOP_RESULTS)/3_place.odb flow/mor_top/report_place.tcl
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/mor_top/report_place.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	grep -A 12 "^setup WNS" $@

# global route of the placed top, for its congestion map
$(TOP_CONGESTION_REPORT): $(TOP_RESULTS)/3_place.odb flow/mor_top/congestion.tcl
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/mor_top/congestion.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	sed -n '/Final congestion report/,/Total wirelength/p' $@

$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc &: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS)
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) CTS_ARGS="$(TOP_CTS_ARGS)" do-cts

$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc &: $(TOP_RESULTS)/4_cts.odb $(TOP_GRT_SCRIPTS)
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc &: $(TOP_RESULTS)/5_1_grt.odb $(TOP_ROUTE_SCRIPTS)
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) &: $(TOP_RESULTS)/5_route.odb
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) do-finish

# GDS by the stream-out of the stock flow with the SRAM's and the
# partition's GDS merged in, then the top's pin shapes copied to drawn metal
$(TOP_FINAL_GDS): $(TOP_FINAL_DEF) $(SECTOR_FINAL_GDS) flow/common/gds_pins.py
	$(call orfs,mor_top) MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(TOP_PIN_LAYERS)" -r flow/common/gds_pins.py

# Timing of the routed top on extracted wires, in both modes at each corner,
# one session each. Each corner's SPEF is kept beside the final DEF.
$(TOP_FINAL_REPORT): $(TOP_RESULTS)/6_final.odb flow/mor_top/report_stage.tcl flow/mor_top/clock_arrivals.tcl \
    constraints/mor_top.func.sdc constraints/mor_top.shift.sdc
	mkdir -p $(@D)
	for mode in func shift; do for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) MOR_TOP_FLOW=$(CURDIR)/flow/mor_top MOR_SECTOR_VIEWS=$(CURDIR)/$(TOP_SECTOR_VIEWS) \
	    MOR_SRAM_LIB=$(CURDIR)/$(SRAM_LIB) REPORT_DATABASE=$(TOP_RESULTS)/6_final.odb REPORT_CORNER=$$corner \
	    REPORT_SDC=constraints/mor_top.$$mode.sdc REPORT_PARASITICS=extracted \
	    REPORT_SPEF=$(@D)/$$corner.spef \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/report_stage.tcl > $(@D)/$${mode}_$$corner.txt 2>&1 \
	    || { tail -20 $(@D)/$${mode}_$$corner.txt; exit 1; }; \
	done; done
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(TOP_RESULTS)/6_final_$$corner.spef; done
	grep -H -E "^(wns|tns|hold wns|setup violating|hold violating|clock pin|clk flops|SRAM|partition reg)" $(@D)/*_*.txt > $@
	cat $@
