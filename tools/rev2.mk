# Release 2.0: spares at both levels and rule 7 in the partition, as layout
# steps on the rank ECO's routed databases

include flow/mor_rev2/rules.mk

# One step on the layout tool in the stock flow's environment of a level:
# $(1) level, $(2) work folder, $(3) script, $(4) the step's own variables
rev2_step = $(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(2) run RUN_LOG_NAME_STEM=$(basename $(@F)) RUN_SCRIPT=$(CURDIR)/$(3) \
  $(4) > /dev/null || { tail -20 $(2)/logs/sky130hd/$(1)/base/$(basename $(@F)).log; exit 1; }

# partition, step 1: spares and load splits, routed
$(REV2_SECTOR_SPARES_STEPS)/1_spares.odb: $(ECO_SECTOR_FINAL)/6_final.odb $(REV2_SECTOR_PLAN) flow/mor_rev2/spares.tcl \
    flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call rev2_step,mor_sector,$(REV2_SECTOR_SPARES_FLOW),flow/mor_rev2/spares.tcl,\
	  REV2_START=$(CURDIR)/$(ECO_SECTOR_FINAL)/6_final.odb REV2_PLAN=$(CURDIR)/$(REV2_SECTOR_PLAN) REV2_CLOCK_PORTS="$(REV2_SECTOR_CLOCKS)" REV2_CLOCK_STUB_UM=$(REV2_CLOCK_STUB_UM) \
	  REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_LIST=$(CURDIR)/$(@D)/1_spares.cells \
	  REV2_NETS=$(CURDIR)/$(@D)/1_spares.nets REV2_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_SPARES_STEPS)/2_route.odb: $(REV2_SECTOR_SPARES_STEPS)/1_spares.odb flow/mor_rev2/route.tcl
	$(call rev2_step,mor_sector,$(REV2_SECTOR_SPARES_FLOW),flow/mor_rev2/route.tcl,\
	  REV2_DATABASE_IN=$(CURDIR)/$< REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_SPARES_FINAL)/6_final.odb $(REV2_SECTOR_SPARES_FINAL)/6_final.def $(REV2_SECTOR_SPARES_FINAL)/6_final.v &: \
    $(REV2_SECTOR_SPARES_STEPS)/2_route.odb flow/mor_sector_eco/final.tcl
	mkdir -p $(REV2_SECTOR_SPARES_FINAL)
	$(call rev2_step,mor_sector,$(REV2_SECTOR_SPARES_FLOW),flow/mor_sector_eco/final.tcl,\
	  ECO_DATABASE_IN=$(CURDIR)/$< ECO_FINAL=$(CURDIR)/$(REV2_SECTOR_SPARES_FINAL))

$(REV2_SECTOR_SPARES_FINAL)/6_final.gds: $(REV2_SECTOR_SPARES_FINAL)/6_final.def flow/common/gds_pins.py
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(REV2_SECTOR_SPARES_FLOW) RESULTS_DIR=$(CURDIR)/$(REV2_SECTOR_SPARES_FINAL) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(SECTOR_PIN_LAYERS)" -r flow/common/gds_pins.py

$(REV2_SECTOR_SPARES_TIMING)/summary.txt: $(REV2_SECTOR_SPARES_FINAL)/6_final.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(REV2_SECTOR_SPARES_FINAL)/6_final_$$corner.spef; done
	cat $@

.PHONY: rev2-sector-spares rev2-sector-spares-timing
rev2-sector-spares: $(REV2_SECTOR_SPARES_FINAL)/6_final.gds $(REV2_SECTOR_SPARES_FINAL)/6_final.v
rev2-sector-spares-timing: $(REV2_SECTOR_SPARES_TIMING)/summary.txt

# partition, step 2: rule 7 by the rank ECO's steps on the database with
# spares
rev2_eco_step = $(call rev2_step,mor_sector,$(REV2_SECTOR_FLOW),flow/mor_sector_eco/$(1).tcl,$(2))

$(REV2_SECTOR_STEPS)/1_edit.odb: $(REV2_SECTOR_SPARES_FINAL)/6_final.odb $(REV2_SECTOR_CONES)/patch.txt \
    flow/mor_sector_eco/edit.tcl flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call rev2_eco_step,edit,ECO_START=$(CURDIR)/$(REV2_SECTOR_SPARES_FINAL)/6_final.odb \
	  ECO_PATCH=$(CURDIR)/$(REV2_SECTOR_CONES)/patch.txt ECO_FILL=$(CURDIR)/$(@D)/1_edit.fill \
	  ECO_LIST=$(CURDIR)/$(@D)/1_edit.cells ECO_NETS=$(CURDIR)/$(@D)/1_edit.nets ECO_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_STEPS)/2_repair.odb: $(REV2_SECTOR_STEPS)/1_edit.odb flow/mor_sector_eco/repair.tcl \
    constraints/mor_sector.flow.sdc
	$(call rev2_eco_step,repair,ECO_DATABASE_IN=$(CURDIR)/$< ECO_PARASITICS=global_routing \
	  ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_FILL_IN=$(CURDIR)/$(@D)/1_edit.fill ECO_FILL=$(CURDIR)/$(@D)/2_repair.fill \
	  ECO_NETS_IN=$(CURDIR)/$(@D)/1_edit.nets ECO_NETS=$(CURDIR)/$(@D)/2_repair.nets \
	  ECO_LIST=$(CURDIR)/$(@D)/2_repair.cells ECO_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_STEPS)/3_route.odb: $(REV2_SECTOR_STEPS)/2_repair.odb flow/mor_sector_eco/route.tcl
	$(call rev2_eco_step,route,ECO_DATABASE_IN=$(CURDIR)/$< ECO_FILL=$(CURDIR)/$(@D)/2_repair.fill \
	  ECO_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_ROUTE_TIMING)/summary.txt: $(REV2_SECTOR_STEPS)/3_route.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))

$(REV2_SECTOR_STEPS)/5_repair.odb: $(REV2_SECTOR_STEPS)/3_route.odb $(REV2_SECTOR_ROUTE_TIMING)/summary.txt \
    flow/mor_sector_eco/repair.tcl constraints/mor_sector.flow.sdc
	$(call rev2_eco_step,repair,ECO_DATABASE_IN=$(CURDIR)/$< ECO_PARASITICS=extracted \
	  ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_SPEF_DIR=$(CURDIR)/$(REV2_SECTOR_ROUTE_TIMING) ECO_FILL_IN= \
	  ECO_FILL=$(CURDIR)/$(@D)/5_repair.fill \
	  ECO_NETS_IN="$(CURDIR)/$(@D)/1_edit.nets $(CURDIR)/$(@D)/2_repair.nets" ECO_NETS=$(CURDIR)/$(@D)/5_repair.nets \
	  ECO_LIST=$(CURDIR)/$(@D)/5_repair.cells ECO_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_STEPS)/6_route.odb: $(REV2_SECTOR_STEPS)/5_repair.odb flow/mor_sector_eco/route.tcl
	$(call rev2_eco_step,route,ECO_DATABASE_IN=$(CURDIR)/$< ECO_FILL=$(CURDIR)/$(@D)/5_repair.fill \
	  ECO_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_RULE7_FINAL)/6_final.odb $(REV2_SECTOR_RULE7_FINAL)/6_final.def $(REV2_SECTOR_RULE7_FINAL)/6_final.v &: \
    $(REV2_SECTOR_STEPS)/6_route.odb flow/mor_sector_eco/final.tcl
	mkdir -p $(REV2_SECTOR_RULE7_FINAL)
	$(call rev2_eco_step,final,ECO_DATABASE_IN=$(CURDIR)/$< ECO_FINAL=$(CURDIR)/$(REV2_SECTOR_RULE7_FINAL))

$(REV2_SECTOR_RULE7_TIMING)/summary.txt: $(REV2_SECTOR_RULE7_FINAL)/6_final.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(REV2_SECTOR_RULE7_FINAL)/6_final_$$corner.spef; done

# partition, step 3: load splits and clusters for the registers that rule 7
# left short of reach
$(REV2_SECTOR_TOPUP_STEPS)/1_spares.odb: $(REV2_SECTOR_RULE7_FINAL)/6_final.odb $(REV2_SECTOR_TOPUP_PLAN) \
    flow/mor_rev2/spares.tcl flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call rev2_step,mor_sector,$(REV2_SECTOR_TOPUP_FLOW),flow/mor_rev2/spares.tcl,\
	  REV2_START=$(CURDIR)/$(REV2_SECTOR_RULE7_FINAL)/6_final.odb REV2_PLAN=$(CURDIR)/$(REV2_SECTOR_TOPUP_PLAN) \
	  REV2_CLOCK_PORTS="$(REV2_SECTOR_CLOCKS)" REV2_CLOCK_STUB_UM=$(REV2_CLOCK_STUB_UM) \
	  REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_LIST=$(CURDIR)/$(@D)/1_spares.cells \
	  REV2_NETS=$(CURDIR)/$(@D)/1_spares.nets REV2_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_TOPUP_STEPS)/2_route.odb: $(REV2_SECTOR_TOPUP_STEPS)/1_spares.odb flow/mor_rev2/route.tcl
	$(call rev2_step,mor_sector,$(REV2_SECTOR_TOPUP_FLOW),flow/mor_rev2/route.tcl,\
	  REV2_DATABASE_IN=$(CURDIR)/$< REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_DATABASE=$(CURDIR)/$@)

$(REV2_SECTOR_FINAL)/6_final.odb $(REV2_SECTOR_FINAL)/6_final.def $(REV2_SECTOR_FINAL)/6_final.v &: \
    $(REV2_SECTOR_TOPUP_STEPS)/2_route.odb flow/mor_sector_eco/final.tcl
	mkdir -p $(REV2_SECTOR_FINAL)
	$(call rev2_step,mor_sector,$(REV2_SECTOR_TOPUP_FLOW),flow/mor_sector_eco/final.tcl,\
	  ECO_DATABASE_IN=$(CURDIR)/$< ECO_FINAL=$(CURDIR)/$(REV2_SECTOR_FINAL))

$(REV2_SECTOR_FINAL)/6_final.gds: $(REV2_SECTOR_FINAL)/6_final.def flow/common/gds_pins.py
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(REV2_SECTOR_FLOW) RESULTS_DIR=$(CURDIR)/$(REV2_SECTOR_FINAL) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(SECTOR_PIN_LAYERS)" -r flow/common/gds_pins.py

$(REV2_SECTOR_TIMING)/summary.txt: $(REV2_SECTOR_FINAL)/6_final.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(REV2_SECTOR_FINAL)/6_final_$$corner.spef; done
	cat $@

# views for the top, one corner a session
$(REV2_SECTOR_VIEWS)/mor_sector.lef $(REV2_SECTOR_VIEWS)/mor_sector_slow.lib $(REV2_SECTOR_VIEWS)/mor_sector_typical.lib \
    $(REV2_SECTOR_VIEWS)/mor_sector_fast.lib &: \
    $(REV2_SECTOR_FINAL)/6_final.odb flow/mor_sector/views.tcl constraints/mor_sector.flow.sdc
	mkdir -p $(REV2_SECTOR_VIEWS)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(REV2_SECTOR_FINAL)/6_final.odb VIEW_DIR=$(REV2_SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_sector/views.tcl > $(REV2_SECTOR_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(REV2_SECTOR_VIEWS)/$$corner.log; exit 1; }; \
	done

.PHONY: rev2-sector rev2-sector-timing rev2-sector-views
rev2-sector: $(REV2_SECTOR_FINAL)/6_final.gds $(REV2_SECTOR_FINAL)/6_final.v
rev2-sector-timing: $(REV2_SECTOR_TIMING)/summary.txt
rev2-sector-views: $(REV2_SECTOR_VIEWS)/mor_sector.lef $(REV2_SECTOR_VIEWS)/mor_sector_slow.lib \
  $(REV2_SECTOR_VIEWS)/mor_sector_typical.lib $(REV2_SECTOR_VIEWS)/mor_sector_fast.lib

# top, step 1: spares, routed, with the rank ECO partition's views
REV2_TOP_START := $(TOP_ECO_RESULTS)/6_final.odb

$(REV2_TOP_SPARES_STEPS)/1_spares.odb: $(REV2_TOP_START) $(REV2_TOP_PLAN) flow/mor_rev2/spares.tcl \
    flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call rev2_step,mor_top,$(REV2_TOP_SPARES_FLOW),flow/mor_rev2/spares.tcl,\
	  MOR_SECTOR_VIEWS=$(CURDIR)/$(ECO_SECTOR_VIEWS) \
	  REV2_START=$(CURDIR)/$(REV2_TOP_START) REV2_PLAN=$(CURDIR)/$(REV2_TOP_PLAN) REV2_CLOCK_PORTS="$(REV2_TOP_CLOCKS)" REV2_CLOCK_STUB_UM=$(REV2_CLOCK_STUB_UM) \
	  REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_LIST=$(CURDIR)/$(@D)/1_spares.cells \
	  REV2_NETS=$(CURDIR)/$(@D)/1_spares.nets REV2_DATABASE=$(CURDIR)/$@)

$(REV2_TOP_SPARES_STEPS)/2_route.odb: $(REV2_TOP_SPARES_STEPS)/1_spares.odb flow/mor_rev2/route.tcl
	$(call rev2_step,mor_top,$(REV2_TOP_SPARES_FLOW),flow/mor_rev2/route.tcl,\
	  MOR_SECTOR_VIEWS=$(CURDIR)/$(ECO_SECTOR_VIEWS) \
	  REV2_DATABASE_IN=$(CURDIR)/$< REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_DATABASE=$(CURDIR)/$@)

$(REV2_TOP_SPARES_FINAL)/6_final.odb $(REV2_TOP_SPARES_FINAL)/6_final.def $(REV2_TOP_SPARES_FINAL)/6_final.v &: \
    $(REV2_TOP_SPARES_STEPS)/2_route.odb flow/mor_sector_eco/final.tcl
	mkdir -p $(REV2_TOP_SPARES_FINAL)
	$(call rev2_step,mor_top,$(REV2_TOP_SPARES_FLOW),flow/mor_sector_eco/final.tcl,\
	  MOR_SECTOR_VIEWS=$(CURDIR)/$(ECO_SECTOR_VIEWS) ECO_DATABASE_IN=$(CURDIR)/$< ECO_FINAL=$(CURDIR)/$(REV2_TOP_SPARES_FINAL))

.PHONY: rev2-top-spares
rev2-top-spares: $(REV2_TOP_SPARES_FINAL)/6_final.def

# top with the release 2.0 partition: timing at the new views; the database
# is taken over when nothing fails
$(REV2_TOP_RESULTS)/6_final.def $(REV2_TOP_RESULTS)/6_final.v $(REV2_TOP_RESULTS)/6_final.odb &: \
    $(REV2_TOP_SPARES_FINAL)/6_final.odb $(REV2_TOP)/spares/final_timing/summary.txt $(REV2_SECTOR_VIEWS)/mor_sector_slow.lib \
    $(REV2_SECTOR_VIEWS)/mor_sector_fast.lib flow/mor_top/eco_timing.tcl constraints/mor_top.flow.sdc
	mkdir -p $(@D)
	MOR_SRAM_LIB=$(SRAM_LIB) ECO_SECTOR_VIEWS=$(REV2_SECTOR_VIEWS) ECO_START=$(REV2_TOP_SPARES_FINAL)/6_final.odb \
	  MOR_FLOW_SDC=constraints/mor_top.flow.sdc ECO_SPEF_SLOW=$(REV2_TOP)/spares/final_timing/slow.spef \
	  ECO_SPEF_FAST=$(REV2_TOP)/spares/final_timing/fast.spef ECO_DEF=$(REV2_TOP_RESULTS)/6_final.def \
	  $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/eco_timing.tcl > $(REV2_TOP)/eco_timing.log 2>&1 \
	  || { tail -30 $(REV2_TOP)/eco_timing.log; exit 1; }
	grep "^eco:" $(REV2_TOP)/eco_timing.log
	cp $(REV2_TOP_SPARES_FINAL)/6_final.odb $(REV2_TOP_SPARES_FINAL)/6_final.v $(@D)/
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/scan_chains.txt $(@D)/

# Timing of a top on extracted wires, both modes, each corner, one session
# each: $(1) database, $(2) partition views, $(3) report folder
rev2_top_timing = mkdir -p $(3); \
  for mode in func shift; do for corner in slow typical fast; do \
    MOR_ROOT=$(CURDIR) MOR_TOP_FLOW=$(CURDIR)/flow/mor_top MOR_SECTOR_VIEWS=$(CURDIR)/$(2) \
      MOR_SRAM_LIB=$(CURDIR)/$(SRAM_LIB) REPORT_DATABASE=$(1) REPORT_CORNER=$$corner \
      REPORT_SDC=constraints/mor_top.$$mode.sdc REPORT_PARASITICS=extracted REPORT_SPEF=$(3)/$$corner.spef \
      $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/report_stage.tcl > $(3)/$${mode}_$$corner.txt 2>&1 \
      || { tail -20 $(3)/$${mode}_$$corner.txt; exit 1; }; \
  done; done; \
  grep -H -E "^(wns|tns|hold wns|setup violating|hold violating|clock pin|clk flops|SRAM|partition reg)" $(3)/*_*.txt \
    > $(3)/summary.txt; \
  cat $(3)/summary.txt

$(REV2_TOP)/spares/final_timing/summary.txt: $(REV2_TOP_SPARES_FINAL)/6_final.odb flow/mor_top/report_stage.tcl \
    flow/mor_top/clock_arrivals.tcl constraints/mor_top.func.sdc constraints/mor_top.shift.sdc
	$(call rev2_top_timing,$<,$(ECO_SECTOR_VIEWS),$(@D))

$(REV2_TOP_RESULTS)/6_final.gds: $(REV2_TOP_RESULTS)/6_final.def $(REV2_SECTOR_FINAL)/6_final.gds flow/common/gds_pins.py
	mkdir -p $(REV2_TOP)/flow/logs/sky130hd/mor_top/base $(REV2_TOP)/flow/objects/sky130hd/mor_top/base
	$(call orfs,mor_top) WORK_HOME=$(CURDIR)/$(REV2_TOP)/flow MOR_SECTOR_VIEWS=$(CURDIR)/$(REV2_SECTOR_VIEWS) \
	  MOR_SECTOR_GDS=$(CURDIR)/$(REV2_SECTOR_FINAL)/6_final.gds do-gds
	klayout -zz -rd gds=$@ -rd layers="$(TOP_PIN_LAYERS)" -r flow/common/gds_pins.py

$(REV2_TOP_TIMING)/summary.txt: $(REV2_TOP_RESULTS)/6_final.odb flow/mor_top/report_stage.tcl \
    flow/mor_top/clock_arrivals.tcl constraints/mor_top.func.sdc constraints/mor_top.shift.sdc
	$(call rev2_top_timing,$<,$(REV2_SECTOR_VIEWS),$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(REV2_TOP_RESULTS)/6_final_$$corner.spef; done

$(REV2_TOP_VIEWS)/mor_top.lef $(REV2_TOP_VIEWS)/mor_top_slow.lib $(REV2_TOP_VIEWS)/mor_top_typical.lib \
    $(REV2_TOP_VIEWS)/mor_top_fast.lib &: \
    $(REV2_TOP_RESULTS)/6_final.odb flow/mor_top/views.tcl constraints/mor_top.func.sdc $(SRAM_LIB) \
    $(REV2_SECTOR_VIEWS)/mor_sector_slow.lib $(REV2_SECTOR_VIEWS)/mor_sector_typical.lib $(REV2_SECTOR_VIEWS)/mor_sector_fast.lib
	mkdir -p $(REV2_TOP_VIEWS)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(REV2_TOP_RESULTS)/6_final.odb VIEW_DIR=$(REV2_TOP_VIEWS) \
	  VIEW_SRAM_LIB=$(SRAM_LIB) VIEW_SECTOR_DIR=$(REV2_SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/views.tcl > $(REV2_TOP_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(REV2_TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

.PHONY: rev2-top-spares-timing rev2-top rev2-top-timing rev2-top-views rev2
rev2-top-spares-timing: $(REV2_TOP)/spares/final_timing/summary.txt
rev2-top: $(REV2_TOP_RESULTS)/6_final.gds
rev2-top-timing: $(REV2_TOP_TIMING)/summary.txt
rev2-top-views: $(REV2_TOP_VIEWS)/mor_top.lef
rev2: rev2-sector rev2-sector-timing rev2-sector-views rev2-top rev2-top-timing
