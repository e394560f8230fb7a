# Release 1.1 at the registers on the first database of the base-layer
# revision (its new spare clusters routed, every older cell in place)

REV2_METAL := $(BUILD)/mor_sector_rev2_metal
REV2_METAL_START := $(BUILD)/mor_sector_rev2/spares/final/6_final.odb
REV2_METAL_SPEF := $(REV2_METAL_START:.odb=_slow.spef)
REV2_METAL_FLOW := $(REV2_METAL)/flow
REV2_METAL_STEPS := $(REV2_METAL_FLOW)/results/sky130hd/mor_sector/base
REV2_METAL_LOGS := $(REV2_METAL_FLOW)/logs/sky130hd/mor_sector/base
REV2_METAL_FINAL := $(REV2_METAL)/final
REV2_METAL_TIMING := $(REV2_METAL)/final_timing
REV2_METAL_SIGNOFF := $(BUILD)/signoff_try/rev2_metal

# The start's extracted wires come with its timing reports.
$(REV2_METAL_SPEF): $(REV2_SECTOR_SPARES_TIMING)/summary.txt
	test -f $@

# survey of the registers, with their loads on the start's extracted wires
$(REV2_METAL)/survey.txt: $(REV2_METAL_START) $(REV2_METAL_SPEF) flow/mor_sector_eco2/survey_slots.tcl
	mkdir -p $(@D)
	ECO_START=$(REV2_METAL_START) ECO_SPEF=$(REV2_METAL_SPEF) ECO_SURVEY=$@ $(LAYOUT) -exit -threads $(THREADS) \
	  flow/mor_sector_eco2/survey_slots.tcl > $(REV2_METAL)/survey.log 2>&1 || { tail -20 $(REV2_METAL)/survey.log; exit 1; }

# choice of spares
$(REV2_METAL)/map.txt: $(REV2_METAL)/survey.txt flow/mor_sector_eco2/assign_slots.py flow/mor_sector_eco2/assign.py
	python3 flow/mor_sector_eco2/assign_slots.py --survey $< --map $@ > $(REV2_METAL)/map.log 2>&1; \
	  status=$$?; cat $(REV2_METAL)/map.log; exit $$status

# spares wired in and the changed nets routed, in the stock flow's
# environment of the partition
$(REV2_METAL_STEPS)/1_edit.odb: $(REV2_METAL_START) $(REV2_METAL)/map.txt flow/mor_sector_eco2/edit_slots.tcl \
    flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(REV2_METAL_FLOW) run RUN_LOG_NAME_STEM=1_edit \
	  RUN_SCRIPT=$(CURDIR)/flow/mor_sector_eco2/edit_slots.tcl ECO_START=$(CURDIR)/$(REV2_METAL_START) \
	  ECO_MAP=$(CURDIR)/$(REV2_METAL)/map.txt ECO_NETS=$(CURDIR)/$(@D)/1_edit.nets ECO_DATABASE=$(CURDIR)/$@ \
	  > /dev/null || { tail -20 $(REV2_METAL_LOGS)/1_edit.log; exit 1; }
	grep -E "^(spare gates wired in|nets with changed pins|antenna violations)|DRT-0199" $(REV2_METAL_LOGS)/1_edit.log

$(REV2_METAL_FINAL)/6_final.odb $(REV2_METAL_FINAL)/6_final.def $(REV2_METAL_FINAL)/6_final.v &: \
    $(REV2_METAL_STEPS)/1_edit.odb flow/mor_sector_eco/final.tcl
	mkdir -p $(REV2_METAL_FINAL)
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(REV2_METAL_FLOW) run RUN_LOG_NAME_STEM=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/mor_sector_eco/final.tcl ECO_DATABASE_IN=$(CURDIR)/$< \
	  ECO_FINAL=$(CURDIR)/$(REV2_METAL_FINAL) > /dev/null || { tail -20 $(REV2_METAL_LOGS)/6_final.log; exit 1; }

$(REV2_METAL_FINAL)/6_final.gds: $(REV2_METAL_FINAL)/6_final.def flow/common/gds_pins.py
	$(call orfs,mor_sector) WORK_HOME=$(CURDIR)/$(REV2_METAL_FLOW) RESULTS_DIR=$(CURDIR)/$(REV2_METAL_FINAL) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(SECTOR_PIN_LAYERS)" -r flow/common/gds_pins.py

$(REV2_METAL_TIMING)/summary.txt: $(REV2_METAL_FINAL)/6_final.odb flow/mor_sector/report_stage.tcl \
    constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc
	$(call eco_timing,$<,$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(REV2_METAL_FINAL)/6_final_$$corner.spef; done
	cat $@

.PHONY: rev2-metal-map rev2-metal rev2-metal-timing rev2-metal-signoff
rev2-metal-map: $(REV2_METAL)/map.txt
rev2-metal: $(REV2_METAL_FINAL)/6_final.gds $(REV2_METAL_FINAL)/6_final.v
rev2-metal-timing: $(REV2_METAL_TIMING)/summary.txt

# base layers, transitions and equivalence by the sign-off
rev2-metal-signoff: $(REV2_METAL_FINAL)/6_final.gds $(REV2_METAL_FINAL)/6_final.def $(ECO2_SECTOR_NETLIST)
	signoff run signoff/mor_sector_rev2_metal.toml -j $(THREADS) --only frozen,electrical,equiv --out $(REV2_METAL_SIGNOFF)
