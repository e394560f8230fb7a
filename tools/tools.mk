# Team tools: every command line of synthesis, layout, simulation and
# equivalence checking stands here. The root Makefile names the design's
# files and targets and includes this file.

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
THREADS ?= 8

# The stock flow, run on the layout tool with the level's config.mk
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) MOR_BUILD=$(CURDIR)/$(BUILD)

# synthesis
$(SECTOR_NETLIST): $(SECTOR_RTL) constraints/mor_sector.flow.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl top=mor_sector out=$(@D) sdc=constraints/mor_sector.flow.sdc \
	  rtl="$(SECTOR_RTL)" threads=$(THREADS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(@D)/synth.log

# sector layout, one rule a stage, each from the saved database before it
$(SECTOR_RESULTS)/1_synth.odb: $(SECTOR_NETLIST) constraints/mor_sector.flow.sdc flow/mor_sector/config.mk
	mkdir -p $(@D)
	cp $(SECTOR_NETLIST) $(@D)/1_2_yosys.v
	cp constraints/mor_sector.flow.sdc $(@D)/1_2_yosys.sdc
	$(call orfs,mor_sector) do-1_synth

$(SECTOR_RESULTS)/2_floorplan.odb: $(SECTOR_RESULTS)/1_synth.odb $(SECTOR_FLOORPLAN_SCRIPTS)
	$(call orfs,mor_sector) do-floorplan

$(SECTOR_RESULTS)/3_place.odb $(SECTOR_PLACED_DEF) $(SECTOR_PLACED_NETLIST) &: $(SECTOR_RESULTS)/2_floorplan.odb $(SECTOR_PLACE_SCRIPTS)
	$(call orfs,mor_sector) do-place

# timing at placement
$(SECTOR_PLACE_REPORT): $(SECTOR_RESULTS)/3_place.odb flow/mor_sector/report_place.tcl
	MOR_ROOT=$(CURDIR) RESULTS_DIR=$(SECTOR_RESULTS) $(LAYOUT) -exit -threads $(THREADS) \
	  flow/mor_sector/report_place.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	grep -E "^(wns|tns|violating)" $@
