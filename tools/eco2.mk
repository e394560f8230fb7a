# Release 1.1 ECO of the sector partition: synthesis of the patched sources
# and the metal-only steps on the rank ECO's routed database

include flow/mor_sector_eco2/rules.mk

$(ECO2_SECTOR_NETLIST): $(ECO2_STAMP) constraints/mor_sector.flow.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl top=mor_sector out=$(@D) sdc=constraints/mor_sector.flow.sdc \
	  rtl="$(ECO2_SECTOR_RTL)" threads=$(THREADS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(@D)/synth.log

$(ECO2_SECTOR)/survey.txt: $(ECO2_SECTOR_START) flow/mor_sector_eco2/survey.tcl
	mkdir -p $(@D)
	ECO_START=$(ECO2_SECTOR_START) ECO_SURVEY=$@ $(LAYOUT) -exit -threads $(THREADS) flow/mor_sector_eco2/survey.tcl \
	  > $(ECO2_SECTOR)/survey.log 2>&1 || { tail -20 $(ECO2_SECTOR)/survey.log; exit 1; }

# spares wired in and the changed nets routed, in the stock flow's
# environment of the partition
$(ECO2_SECTOR_STEPS)/1_edit.odb: $(ECO2_SECTOR_START) $(ECO2_SECTOR)/map.txt flow/mor_sector_eco2/edit.tcl \
    flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(ECO2_SECTOR_FLOW) run RUN_LOG_NAME_STEM=1_edit \
	  RUN_SCRIPT=$(CURDIR)/flow/mor_sector_eco2/edit.tcl ECO_START=$(CURDIR)/$(ECO2_SECTOR_START) \
	  ECO_MAP=$(CURDIR)/$(ECO2_SECTOR)/map.txt ECO_NETS=$(CURDIR)/$(@D)/1_edit.nets ECO_DATABASE=$(CURDIR)/$@ \
	  > /dev/null || { tail -20 $(ECO2_SECTOR_LOGS)/1_edit.log; exit 1; }

$(ECO2_SECTOR_FINAL)/6_final.odb $(ECO2_SECTOR_FINAL)/6_final.def $(ECO2_SECTOR_FINAL)/6_final.v &: \
    $(ECO2_SECTOR_STEPS)/1_edit.odb flow/mor_sector_eco/final.tcl
	mkdir -p $(ECO2_SECTOR_FINAL)
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(ECO2_SECTOR_FLOW) run RUN_LOG_NAME_STEM=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/mor_sector_eco/final.tcl ECO_DATABASE_IN=$(CURDIR)/$< \
	  ECO_FINAL=$(CURDIR)/$(ECO2_SECTOR_FINAL) > /dev/null || { tail -20 $(ECO2_SECTOR_LOGS)/6_final.log; exit 1; }

$(ECO2_SECTOR_FINAL)/6_final.gds: $(ECO2_SECTOR_FINAL)/6_final.def flow/common/gds_pins.py
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(ECO2_SECTOR_FLOW) RESULTS_DIR=$(CURDIR)/$(ECO2_SECTOR_FINAL) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(SECTOR_PIN_LAYERS)" -r flow/common/gds_pins.py

$(ECO2_SECTOR_TIMING)/summary.txt: $(ECO2_SECTOR_FINAL)/6_final.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(ECO2_SECTOR_FINAL)/6_final_$$corner.spef; done
	cat $@

$(ECO2_SECTOR_VIEWS)/mor_sector.lef $(ECO2_SECTOR_VIEWS)/mor_sector_slow.lib $(ECO2_SECTOR_VIEWS)/mor_sector_typical.lib \
    $(ECO2_SECTOR_VIEWS)/mor_sector_fast.lib &: \
    $(ECO2_SECTOR_FINAL)/6_final.odb flow/mor_sector/views.tcl constraints/mor_sector.flow.sdc
	mkdir -p $(ECO2_SECTOR_VIEWS)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(ECO2_SECTOR_FINAL)/6_final.odb VIEW_DIR=$(ECO2_SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_sector/views.tcl > $(ECO2_SECTOR_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(ECO2_SECTOR_VIEWS)/$$corner.log; exit 1; }; \
	done

.PHONY: eco2-sector-synth eco2-sector-edit eco2-sector eco2-sector-timing eco2-sector-views
eco2-sector-synth: $(ECO2_SECTOR_NETLIST)
eco2-sector-edit: $(ECO2_SECTOR_STEPS)/1_edit.odb
eco2-sector: $(ECO2_SECTOR_FINAL)/6_final.gds $(ECO2_SECTOR_FINAL)/6_final.v
eco2-sector-timing: $(ECO2_SECTOR_TIMING)/summary.txt
eco2-sector-views: $(ECO2_SECTOR_VIEWS)/mor_sector.lef $(ECO2_SECTOR_VIEWS)/mor_sector_slow.lib \
  $(ECO2_SECTOR_VIEWS)/mor_sector_typical.lib $(ECO2_SECTOR_VIEWS)/mor_sector_fast.lib
