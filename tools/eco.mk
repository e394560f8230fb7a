# ECO of the sector partition: synthesis of the patched sources and the
# layout steps on the frozen routed database

include flow/mor_sector_eco/rules.mk

# synthesis, with the frozen partition's script and settings
$(ECO_SECTOR_NETLIST): $(ECO_STAMP) constraints/mor_sector.flow.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl top=mor_sector out=$(@D) sdc=constraints/mor_sector.flow.sdc \
	  rtl="$(ECO_SECTOR_RTL)" threads=$(THREADS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(@D)/synth.log

# One step of the ECO on the layout tool, in the stock flow's environment
# of the partition, with its own work folder and a log named after the
# step's database: $(1) script in flow/mor_sector_eco/, $(2) the step's own
# variables
eco_step = $(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(ECO_SECTOR_FLOW) run RUN_LOG_NAME_STEM=$(basename $(@F)) \
  RUN_SCRIPT=$(CURDIR)/flow/mor_sector_eco/$(1).tcl $(2) > /dev/null \
  || { tail -20 $(ECO_SECTOR_LOGS)/$(basename $(@F)).log; exit 1; }

# The layout tool's timing repair moves cells for shorter wires and places
# a crowded die again; in the ECO every cell that it may not change stays
# where it is.
ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again

# edit, timing repair on global routes, routing
$(ECO_SECTOR_STEPS)/1_edit.odb: $(ECO_SECTOR_START) $(ECO_SECTOR_CONES)/patch.txt flow/mor_sector_eco/edit.tcl \
    flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call eco_step,edit,ECO_START=$(CURDIR)/$(ECO_SECTOR_START) ECO_PATCH=$(CURDIR)/$(ECO_SECTOR_CONES)/patch.txt \
	  ECO_FILL=$(CURDIR)/$(@D)/1_edit.fill ECO_LIST=$(CURDIR)/$(@D)/1_edit.cells ECO_NETS=$(CURDIR)/$(@D)/1_edit.nets \
	  ECO_DATABASE=$(CURDIR)/$@)

$(ECO_SECTOR_STEPS)/2_repair.odb: $(ECO_SECTOR_STEPS)/1_edit.odb flow/mor_sector_eco/repair.tcl constraints/mor_sector.flow.sdc \
    tools/eco.mk
	$(call eco_step,repair,ECO_DATABASE_IN=$(CURDIR)/$< ECO_PARASITICS=global_routing ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
	  ECO_FILL_IN=$(CURDIR)/$(@D)/1_edit.fill ECO_FILL=$(CURDIR)/$(@D)/2_repair.fill \
	  ECO_NETS_IN=$(CURDIR)/$(@D)/1_edit.nets ECO_NETS=$(CURDIR)/$(@D)/2_repair.nets \
	  ECO_LIST=$(CURDIR)/$(@D)/2_repair.cells ECO_DATABASE=$(CURDIR)/$@)

$(ECO_SECTOR_STEPS)/3_route.odb: $(ECO_SECTOR_STEPS)/2_repair.odb flow/mor_sector_eco/route.tcl
	$(call eco_step,route,ECO_DATABASE_IN=$(CURDIR)/$< ECO_FILL=$(CURDIR)/$(@D)/2_repair.fill ECO_DATABASE=$(CURDIR)/$@)

# The wires are extracted as for sign-off, timing is repaired on them once
# more where global routes were too hopeful, and the changed nets routed.
$(ECO_SECTOR_ROUTE_TIMING)/summary.txt: $(ECO_SECTOR_STEPS)/3_route.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))

$(ECO_SECTOR_STEPS)/5_repair.odb: $(ECO_SECTOR_STEPS)/3_route.odb $(ECO_SECTOR_ROUTE_TIMING)/summary.txt \
    flow/mor_sector_eco/repair.tcl constraints/mor_sector.flow.sdc tools/eco.mk
	$(call eco_step,repair,ECO_DATABASE_IN=$(CURDIR)/$< ECO_PARASITICS=extracted ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
	  ECO_SPEF_DIR=$(CURDIR)/$(ECO_SECTOR_ROUTE_TIMING) ECO_FILL_IN= ECO_FILL=$(CURDIR)/$(@D)/5_repair.fill \
	  ECO_NETS_IN="$(CURDIR)/$(@D)/1_edit.nets $(CURDIR)/$(@D)/2_repair.nets" ECO_NETS=$(CURDIR)/$(@D)/5_repair.nets \
	  ECO_LIST=$(CURDIR)/$(@D)/5_repair.cells ECO_DATABASE=$(CURDIR)/$@)

$(ECO_SECTOR_STEPS)/6_route.odb: $(ECO_SECTOR_STEPS)/5_repair.odb flow/mor_sector_eco/route.tcl
	$(call eco_step,route,ECO_DATABASE_IN=$(CURDIR)/$< ECO_FILL=$(CURDIR)/$(@D)/5_repair.fill ECO_DATABASE=$(CURDIR)/$@)

$(ECO_SECTOR_FINAL)/6_final.odb $(ECO_SECTOR_FINAL)/6_final.def $(ECO_SECTOR_FINAL)/6_final.v &: \
    $(ECO_SECTOR_STEPS)/6_route.odb flow/mor_sector_eco/final.tcl
	mkdir -p $(ECO_SECTOR_FINAL)
	$(call eco_step,final,ECO_DATABASE_IN=$(CURDIR)/$< ECO_FINAL=$(CURDIR)/$(ECO_SECTOR_FINAL))

# GDS by the stock flow's stream-out from the final DEF, then the pins'
# shapes copied to drawn metal, as for the frozen partition
$(ECO_SECTOR_FINAL)/6_final.gds: $(ECO_SECTOR_FINAL)/6_final.def flow/common/gds_pins.py
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(ECO_SECTOR_FLOW) RESULTS_DIR=$(CURDIR)/$(ECO_SECTOR_FINAL) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(SECTOR_PIN_LAYERS)" -r flow/common/gds_pins.py

# Timing on extracted wires in both modes at each corner, one session each,
# as for the frozen partition: $(1) database, $(2) report folder
eco_timing = mkdir -p $(2); \
  for mode in func shift; do for corner in slow typical fast; do \
    MOR_ROOT=$(CURDIR) REPORT_DATABASE=$(1) REPORT_CORNER=$$corner \
      REPORT_SDC=constraints/mor_sector.$$mode.sdc REPORT_PARASITICS=extracted REPORT_SPEF=$(2)/$$corner.spef \
      $(LAYOUT) -exit -threads $(THREADS) flow/mor_sector/report_stage.tcl > $(2)/$${mode}_$$corner.txt 2>&1 \
      || { tail -20 $(2)/$${mode}_$$corner.txt; exit 1; }; \
  done; done; \
  grep -H -E "^(wns|tns|hold wns|setup violating|hold violating|clock pin)" $(2)/*_*.txt > $(2)/summary.txt

$(ECO_SECTOR_TIMING)/summary.txt: $(ECO_SECTOR_FINAL)/6_final.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(ECO_SECTOR_FINAL)/6_final_$$corner.spef; done
	cat $@

# the same reports of the frozen database, for the ECO's record
$(ECO_SECTOR_START_TIMING)/summary.txt: $(ECO_SECTOR_START) flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))

# views of the ECO partition for the top, by the frozen partition's script
$(ECO_SECTOR_VIEWS)/mor_sector.lef $(ECO_SECTOR_VIEWS)/mor_sector_slow.lib $(ECO_SECTOR_VIEWS)/mor_sector_typical.lib \
    $(ECO_SECTOR_VIEWS)/mor_sector_fast.lib &: \
    $(ECO_SECTOR_FINAL)/6_final.odb flow/mor_sector/views.tcl constraints/mor_sector.flow.sdc
	mkdir -p $(ECO_SECTOR_VIEWS)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(ECO_SECTOR_FINAL)/6_final.odb VIEW_DIR=$(ECO_SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_sector/views.tcl > $(ECO_SECTOR_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_SECTOR_VIEWS)/$$corner.log; exit 1; }; \
	done

.PHONY: eco-sector-synth eco-sector-edit eco-sector-repair eco-sector-route eco-sector-final eco-sector
.PHONY: eco-sector-timing eco-sector-views
eco-sector-synth: $(ECO_SECTOR_NETLIST)
eco-sector-edit: $(ECO_SECTOR_STEPS)/1_edit.odb
eco-sector-repair: $(ECO_SECTOR_STEPS)/2_repair.odb
eco-sector-route: $(ECO_SECTOR_STEPS)/6_route.odb
eco-sector-final: $(ECO_SECTOR_FINAL)/6_final.def $(ECO_SECTOR_FINAL)/6_final.v
eco-sector: $(ECO_SECTOR_FINAL)/6_final.gds $(ECO_SECTOR_FINAL)/6_final.v
eco-sector-timing: $(ECO_SECTOR_TIMING)/summary.txt $(ECO_SECTOR_RECORD)
eco-sector-views: $(ECO_SECTOR_VIEWS)/mor_sector.lef $(ECO_SECTOR_VIEWS)/mor_sector_slow.lib \
  $(ECO_SECTOR_VIEWS)/mor_sector_typical.lib $(ECO_SECTOR_VIEWS)/mor_sector_fast.lib
