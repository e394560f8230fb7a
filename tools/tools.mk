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

$(TOP_NETLIST): $(TOP_RTL) constraints/mor_top.flow.sdc tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl top=mor_top out=$(@D) sdc=constraints/mor_top.flow.sdc \
	  rtl="$(TOP_RTL)" blackbox=mor_sector macro_libs=$(SRAM_LIB) macro_lefs=$(SRAM_LEF) \
	  threads=$(THREADS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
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

include tools/mor_sector.layout.mk

$(SECTOR_RESULTS)/4_cts.odb $(SECTOR_RESULTS)/4_cts.sdc &: $(SECTOR_RESULTS)/3_place.odb $(SECTOR_CTS_SCRIPTS) \
    tools/mor_sector.layout.mk
	$(call orfs,mor_sector) CTS_ARGS="$(SECTOR_CTS_ARGS)" do-cts

$(SECTOR_RESULTS)/5_1_grt.odb $(SECTOR_RESULTS)/5_1_grt.sdc &: $(SECTOR_RESULTS)/4_cts.odb $(SECTOR_GRT_SCRIPTS)
	$(call orfs,mor_sector) do-5_1_grt

$(SECTOR_RESULTS)/5_route.odb $(SECTOR_RESULTS)/5_route.sdc &: $(SECTOR_RESULTS)/5_1_grt.odb $(SECTOR_ROUTE_SCRIPTS)
	$(call orfs,mor_sector) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SECTOR_RESULTS)/6_final.odb $(SECTOR_FINAL_DEF) $(SECTOR_FINAL_NETLIST) &: $(SECTOR_RESULTS)/5_route.odb
	$(call orfs,mor_sector) do-finish

# GDS by the stream-out of the stock flow, then the pins' shapes copied to
# drawn metal
$(SECTOR_FINAL_GDS): $(SECTOR_FINAL_DEF) flow/common/gds_pins.py
	$(call orfs,mor_sector) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(SECTOR_PIN_LAYERS)" -r flow/common/gds_pins.py

# Views of the routed partition for the top
$(SECTOR_VIEWS)/mor_sector.lef $(SECTOR_VIEWS)/mor_sector_slow.lib $(SECTOR_VIEWS)/mor_sector_typical.lib \
    $(SECTOR_VIEWS)/mor_sector_fast.lib &: \
    $(SECTOR_RESULTS)/6_final.odb flow/mor_sector/views.tcl constraints/mor_sector.flow.sdc
	mkdir -p $(SECTOR_VIEWS)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(SECTOR_RESULTS)/6_final.odb VIEW_DIR=$(SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_sector/views.tcl > $(SECTOR_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(SECTOR_VIEWS)/$$corner.log; exit 1; }; \
	done

# global route probe of the placed partition
$(SECTOR_ROUTE_PROBE): $(SECTOR_RESULTS)/3_place.odb flow/mor_sector/route_probe.tcl
	mkdir -p $(@D)
	MOR_ROOT=$(CURDIR) RESULTS_DIR=$(SECTOR_RESULTS) PROBE_DIR=$(@D) $(LAYOUT) -exit -threads $(THREADS) \
	  flow/mor_sector/route_probe.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	grep -E "GRT-9010|GRT-9011|^wns|^tns" $@; grep -A8 "Final congestion report" $@

# Timing of the routed partition on extracted wires, in both modes at each
# corner, one session each. Each corner's SPEF is kept beside the final DEF,
# where flat timing of the top reads it.
$(SECTOR_FINAL_REPORT): $(SECTOR_RESULTS)/6_final.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	mkdir -p $(@D)
	for mode in func shift; do for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) REPORT_DATABASE=$(SECTOR_RESULTS)/6_final.odb REPORT_CORNER=$$corner \
	    REPORT_SDC=constraints/mor_sector.$$mode.sdc REPORT_PARASITICS=extracted REPORT_SPEF=$(@D)/$$corner.spef \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_sector/report_stage.tcl > $(@D)/$${mode}_$$corner.txt 2>&1 \
	    || { tail -20 $(@D)/$${mode}_$$corner.txt; exit 1; }; \
	done; done
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(SECTOR_RESULTS)/6_final_$$corner.spef; done
	grep -H -E "^(wns|tns|hold wns|setup violating|hold violating|clock pin)" $(@D)/*_*.txt > $@
	cat $@

# timing at placement
$(SECTOR_PLACE_REPORT): $(SECTOR_RESULTS)/3_place.odb flow/mor_sector/report_place.tcl
	MOR_ROOT=$(CURDIR) RESULTS_DIR=$(SECTOR_RESULTS) $(LAYOUT) -exit -threads $(THREADS) \
	  flow/mor_sector/report_place.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	grep -E "^(wns|tns|violating)" $@

# Equivalence of the placed sector netlist to its RTL, with scan shift held
# off and the scan outputs taken off both sides. The checker refuses paths
# through the build link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
SLOW_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(SECTOR_EQUIV)/report.json: $(SECTOR_PLACED_NETLIST) $(SECTOR_RTL) $(SECTOR_NETLIST) tools/mor_sector.eqcheck.yaml scripts/drop_ports.py
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top mor_sector --lib $(SLOW_CELLS) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(SECTOR_RTL) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(SECTOR_PLACED_NETLIST) $(@D)/in/net.v scan_out
	cp $(SLOW_CELLS) $(@D)/in/cells.lib
	cp -r $(dir $(SECTOR_NETLIST))stages $(@D)/in/stages
	cp tools/mor_sector.eqcheck.yaml $(@D)/job.yaml
	cd $$(readlink -f $(@D)) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep Verdict eqcheck.out; [ $$status -eq 0 ] || rm -f report.json; exit $$status
