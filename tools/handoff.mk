# Hand-off views of both levels, collected in one folder a level

TOP_VIEWS_DIR := $(BUILD)/mor_top/views
HANDOFF := $(BUILD)/handoff

# Views of the routed top for chip integration, one corner a session
$(TOP_VIEWS_DIR)/mor_top.lef $(TOP_VIEWS_DIR)/mor_top_slow.lib $(TOP_VIEWS_DIR)/mor_top_typical.lib \
    $(TOP_VIEWS_DIR)/mor_top_fast.lib &: \
    $(TOP_RESULTS)/6_final.odb flow/mor_top/views.tcl constraints/mor_top.func.sdc $(SRAM_LIB) \
    $(SECTOR_VIEWS)/mor_sector_slow.lib $(SECTOR_VIEWS)/mor_sector_typical.lib $(SECTOR_VIEWS)/mor_sector_fast.lib
	mkdir -p $(TOP_VIEWS_DIR)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEWS_DIR) \
	  VIEW_SRAM_LIB=$(SRAM_LIB) VIEW_SECTOR_DIR=$(SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/views.tcl > $(TOP_VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done

.PHONY: top-views
top-views: $(TOP_VIEWS_DIR)/mor_top.lef

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, before and after
# the ECO and for releases 2.0 to 4.0, with the timing reports by mode and corner and the sign-off's IR
# reports, which a run of make signoff leaves in build/signoff; for releases 3.0 and 4.0 also the
# sign-off's power table and its breakdown by part
# $(1) folder, $(2) level, $(3) GDS, $(4) netlist, $(5) views folder,
# $(6) timing folder, $(7) sign-off report folder
handoff_level = mkdir -p $(1)/reports && \
  cp $(3) $(1)/$(2).gds && cp $(4) $(1)/$(2).v && \
  cp $(5)/$(2).lef $(5)/$(2)_slow.lib $(5)/$(2)_typical.lib $(5)/$(2)_fast.lib \
    $(5)/$(2)_slow.spef $(5)/$(2)_typical.spef $(5)/$(2)_fast.spef $(1)/ && \
  cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(1)/ && \
  for mode in func shift; do for corner in slow typical fast; do \
    cp $(6)/$${mode}_$$corner.txt $(1)/reports/timing_$${mode}_$$corner.txt || exit 1; \
  done; done && \
  cp $(7)/ir/VDD.log $(1)/reports/ir_VDD.log && cp $(7)/ir/VSS.log $(1)/reports/ir_VSS.log

.PHONY: handoff
handoff: sector-gds sector-views sector-final-timing top-gds top-views top-final-timing \
    eco-sector eco-sector-views eco-sector-timing eco-top eco-top-timing eco-top-views \
    rev2-sector rev2-sector-views rev2-sector-timing rev2-top rev2-top-timing rev2-top-views \
    rev21-top rev21-top-timing rev21-top-views rev3 rev3-top-views rev4
	rm -rf $(HANDOFF)
	$(call handoff_level,$(HANDOFF)/frozen/mor_sector,mor_sector,$(SECTOR_FINAL_GDS),$(SECTOR_FINAL_NETLIST),$(SECTOR_VIEWS),$(BUILD)/mor_sector/final_timing,$(BUILD)/signoff/mor_sector)
	$(call handoff_level,$(HANDOFF)/frozen/mor_top,mor_top,$(TOP_FINAL_GDS),$(TOP_FINAL_NETLIST),$(TOP_VIEWS_DIR),$(BUILD)/mor_top/final_timing,$(BUILD)/signoff/mor_top)
	$(call handoff_level,$(HANDOFF)/eco/mor_sector,mor_sector,$(ECO_SECTOR_FINAL)/6_final.gds,$(ECO_SECTOR_FINAL)/6_final.v,$(ECO_SECTOR_VIEWS),$(ECO_SECTOR_TIMING),$(BUILD)/signoff/mor_sector_eco)
	$(call handoff_level,$(HANDOFF)/eco/mor_top,mor_top,$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_ECO_RESULTS)/6_final.v,$(TOP_ECO_VIEWS),$(TOP_ECO)/final_timing,$(BUILD)/signoff/mor_top_eco)
	$(call handoff_level,$(HANDOFF)/rev2/mor_sector,mor_sector,$(REV2_SECTOR_FINAL)/6_final.gds,$(REV2_SECTOR_FINAL)/6_final.v,$(REV2_SECTOR_VIEWS),$(REV2_SECTOR_TIMING),$(BUILD)/signoff/mor_sector_rev2)
	$(call handoff_level,$(HANDOFF)/rev2/mor_top,mor_top,$(REV2_TOP_RESULTS)/6_final.gds,$(REV2_TOP_RESULTS)/6_final.v,$(REV2_TOP_VIEWS),$(REV2_TOP_TIMING),$(BUILD)/signoff/mor_top_rev2)
	$(call handoff_level,$(HANDOFF)/rev21/mor_top,mor_top,$(REV21_FINAL)/6_final.gds,$(REV21_FINAL)/6_final.v,$(REV21_VIEWS),$(REV21_TIMING),$(BUILD)/signoff/mor_top_rev21)
	echo "The partition of release 2.1 is release 2.0's, in ../../rev2/mor_sector." > $(HANDOFF)/rev21/mor_sector.txt
	$(call handoff_level,$(HANDOFF)/rev3/mor_sector,mor_sector,$(REV3_SECTOR_FINAL)/6_final.gds,$(REV3_SECTOR_FINAL)/6_final.v,$(REV3_SECTOR_VIEWS),$(REV3_SECTOR_TIMING),$(BUILD)/signoff/mor_sector_rev3)
	$(call handoff_level,$(HANDOFF)/rev3/mor_top,mor_top,$(REV3_TOP_FINAL)/6_final.gds,$(REV3_TOP_FINAL)/6_final.v,$(REV3_TOP_VIEWS),$(REV3_TOP_TIMING),$(BUILD)/signoff/mor_top_rev3)
	for level in mor_sector mor_top; do \
	  cp $(BUILD)/signoff/$${level}_rev3/power/instances.tsv $(HANDOFF)/rev3/$$level/reports/power_instances.tsv && \
	  python3 scripts/power_breakdown.py --table $(BUILD)/signoff/$${level}_rev3/power/instances.tsv \
	    --netlist $(BUILD)/$${level}_rev3/final/6_final.v --report $(BUILD)/signoff/$${level}_rev3/report.json \
	    > $(HANDOFF)/rev3/$$level/reports/power_by_part.txt || exit 1; \
	done
	$(call handoff_level,$(HANDOFF)/rev4/mor_top,mor_top,$(REV4_FINAL)/6_final.gds,$(REV4_FINAL)/6_final.v,$(REV4_TOP_VIEWS),$(REV4_TIMING),$(BUILD)/signoff/mor_top_rev4)
	echo "The partition of release 4.0 is release 3.0's, in ../../rev3/mor_sector." > $(HANDOFF)/rev4/mor_sector.txt
	cp $(BUILD)/signoff/mor_top_rev4/power/instances.tsv $(HANDOFF)/rev4/mor_top/reports/power_instances.tsv
	python3 scripts/power_breakdown.py --table $(BUILD)/signoff/mor_top_rev4/power/instances.tsv \
	  --netlist $(REV4_FINAL)/6_final.v --report $(BUILD)/signoff/mor_top_rev4/report.json \
	  > $(HANDOFF)/rev4/mor_top/reports/power_by_part.txt
	find $(HANDOFF) -type f | sort
