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
