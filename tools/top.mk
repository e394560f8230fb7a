# mor_top layout, one rule a stage, each from the saved database before it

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
