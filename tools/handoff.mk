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

# Hand-off SDC of each set and level: the budgets' reference pins that the
# sign-off helper picks on the final layout with all three corners, written
# into a copy of each mode's SDC, then read on its own at each corner. The
# helper is evaluated in openroad, the timer that sign-off runs, because the
# layout tool's arrivals differ from it by about 1 ps and it then picks
# another register, 2.4 ps away at ss on the release 3.0 top.
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SDC_THREADS := 4
HANDOFF_SDC_SCRIPTS := flow/common/handoff_sdc.tcl scripts/handoff_sdc.py scripts/check_handoff_sdc.tcl tools/handoff.mk
HANDOFF_SECTOR_INPUTS := constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc $(HANDOFF_SDC_SCRIPTS)
HANDOFF_TOP_INPUTS := constraints/mor_top.func.sdc constraints/mor_top.shift.sdc $(SRAM_LIB) $(TOP_SRAM_LEF) $(HANDOFF_SDC_SCRIPTS)

# $(1) output folder, $(2) level, $(3) final DEF, $(4) final netlist,
# $(5) views folder, $(6) the partition's views folder, for the top
handoff_sdc = mkdir -p $(1) && for mode in func shift; do \
    HANDOFF_LEVEL=$(2) HANDOFF_SDC=constraints/$(2).$$mode.sdc HANDOFF_RECORD=$(1)/$(2).$$mode.tsv \
    HANDOFF_DEF=$(3) HANDOFF_VIEWS=$(5) HANDOFF_SECTOR_VIEWS=$(6) HANDOFF_SRAM_LIB=$(SRAM_LIB) \
    HANDOFF_LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
      $(if $(6),$(TOP_SRAM_LEF) $(6)/mor_sector.lef)" \
      openroad -no_init -no_splash -exit -threads $(HANDOFF_SDC_THREADS) flow/common/handoff_sdc.tcl \
      > $(1)/$(2).$$mode.log 2>&1 || { tail -20 $(1)/$(2).$$mode.log; exit 1; }; \
    python3 scripts/handoff_sdc.py --sdc constraints/$(2).$$mode.sdc --record $(1)/$(2).$$mode.tsv \
      --helper $(HANDOFF_SDC_HELPER) --output $(1)/$(2).$$mode.sdc || exit 1; \
    for corner in slow typical fast; do \
      report=$(1)/$(2).$$mode.$$corner.txt; \
      CHECK_SDC=$(1)/$(2).$$mode.sdc CHECK_RECORD=$(1)/$(2).$$mode.tsv CHECK_CORNER=$$corner CHECK_LEVEL=$(2) \
      CHECK_NETLIST=$(4) CHECK_SPEF=$(5)/$(2)_$$corner.spef \
      CHECK_MACRO_LIBS="$(if $(6),$(SRAM_LIB) $(6)/mor_sector_$$corner.lib)" \
        sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $$report 2>&1; \
      status=$$?; \
      grep -E "^(FAIL|pass|port paths|setup|hold|Error|.* reference pin)" $$report; \
      [ $$status -eq 0 ] && grep -q "^pass " $$report || exit 1; \
    done; \
  done

# $(1) set, $(2) level
handoff_sdcs = $(HANDOFF_SDC)/$(1)/$(2).func.sdc $(HANDOFF_SDC)/$(1)/$(2).shift.sdc

# The databases of the later releases are named in files read after this
# one, so the prerequisites below are expanded once every file is read.
.SECONDEXPANSION:

$(call handoff_sdcs,frozen,mor_sector) &: $$(SECTOR_FINAL_DEF) $$(SECTOR_FINAL_NETLIST) $$(SECTOR_VIEWS)/mor_sector.lef \
    $$(HANDOFF_SECTOR_INPUTS)
	$(call handoff_sdc,$(@D),mor_sector,$(SECTOR_FINAL_DEF),$(SECTOR_FINAL_NETLIST),$(SECTOR_VIEWS))

$(call handoff_sdcs,frozen,mor_top) &: $$(TOP_FINAL_DEF) $$(TOP_FINAL_NETLIST) $$(TOP_VIEWS_DIR)/mor_top.lef \
    $$(SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_TOP_INPUTS)
	$(call handoff_sdc,$(@D),mor_top,$(TOP_FINAL_DEF),$(TOP_FINAL_NETLIST),$(TOP_VIEWS_DIR),$(SECTOR_VIEWS))

$(call handoff_sdcs,eco,mor_sector) &: $$(ECO_SECTOR_FINAL)/6_final.def $$(ECO_SECTOR_FINAL)/6_final.v \
    $$(ECO_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_SECTOR_INPUTS)
	$(call handoff_sdc,$(@D),mor_sector,$(ECO_SECTOR_FINAL)/6_final.def,$(ECO_SECTOR_FINAL)/6_final.v,$(ECO_SECTOR_VIEWS))

$(call handoff_sdcs,eco,mor_top) &: $$(TOP_ECO_RESULTS)/6_final.def $$(TOP_ECO_RESULTS)/6_final.v \
    $$(TOP_ECO_VIEWS)/mor_top.lef $$(ECO_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_TOP_INPUTS)
	$(call handoff_sdc,$(@D),mor_top,$(TOP_ECO_RESULTS)/6_final.def,$(TOP_ECO_RESULTS)/6_final.v,$(TOP_ECO_VIEWS),$(ECO_SECTOR_VIEWS))

$(call handoff_sdcs,rev2,mor_sector) &: $$(REV2_SECTOR_FINAL)/6_final.def $$(REV2_SECTOR_FINAL)/6_final.v \
    $$(REV2_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_SECTOR_INPUTS)
	$(call handoff_sdc,$(@D),mor_sector,$(REV2_SECTOR_FINAL)/6_final.def,$(REV2_SECTOR_FINAL)/6_final.v,$(REV2_SECTOR_VIEWS))

$(call handoff_sdcs,rev2,mor_top) &: $$(REV2_TOP_RESULTS)/6_final.def $$(REV2_TOP_RESULTS)/6_final.v \
    $$(REV2_TOP_VIEWS)/mor_top.lef $$(REV2_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_TOP_INPUTS)
	$(call handoff_sdc,$(@D),mor_top,$(REV2_TOP_RESULTS)/6_final.def,$(REV2_TOP_RESULTS)/6_final.v,$(REV2_TOP_VIEWS),$(REV2_SECTOR_VIEWS))

$(call handoff_sdcs,rev21,mor_top) &: $$(REV21_FINAL)/6_final.def $$(REV21_FINAL)/6_final.v $$(REV21_VIEWS)/mor_top.lef \
    $$(REV2_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_TOP_INPUTS)
	$(call handoff_sdc,$(@D),mor_top,$(REV21_FINAL)/6_final.def,$(REV21_FINAL)/6_final.v,$(REV21_VIEWS),$(REV2_SECTOR_VIEWS))

$(call handoff_sdcs,rev3,mor_sector) &: $$(REV3_SECTOR_FINAL)/6_final.def $$(REV3_SECTOR_FINAL)/6_final.v \
    $$(REV3_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_SECTOR_INPUTS)
	$(call handoff_sdc,$(@D),mor_sector,$(REV3_SECTOR_FINAL)/6_final.def,$(REV3_SECTOR_FINAL)/6_final.v,$(REV3_SECTOR_VIEWS))

$(call handoff_sdcs,rev3,mor_top) &: $$(REV3_TOP_FINAL)/6_final.def $$(REV3_TOP_FINAL)/6_final.v \
    $$(REV3_TOP_VIEWS)/mor_top.lef $$(REV3_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_TOP_INPUTS)
	$(call handoff_sdc,$(@D),mor_top,$(REV3_TOP_FINAL)/6_final.def,$(REV3_TOP_FINAL)/6_final.v,$(REV3_TOP_VIEWS),$(REV3_SECTOR_VIEWS))

$(call handoff_sdcs,rev4,mor_top) &: $$(REV4_FINAL)/6_final.def $$(REV4_FINAL)/6_final.v $$(REV4_TOP_VIEWS)/mor_top.lef \
    $$(REV3_SECTOR_VIEWS)/mor_sector.lef $$(HANDOFF_TOP_INPUTS)
	$(call handoff_sdc,$(@D),mor_top,$(REV4_FINAL)/6_final.def,$(REV4_FINAL)/6_final.v,$(REV4_TOP_VIEWS),$(REV3_SECTOR_VIEWS))

HANDOFF_SDCS := $(call handoff_sdcs,frozen,mor_sector) $(call handoff_sdcs,frozen,mor_top) \
  $(call handoff_sdcs,eco,mor_sector) $(call handoff_sdcs,eco,mor_top) \
  $(call handoff_sdcs,rev2,mor_sector) $(call handoff_sdcs,rev2,mor_top) $(call handoff_sdcs,rev21,mor_top) \
  $(call handoff_sdcs,rev3,mor_sector) $(call handoff_sdcs,rev3,mor_top) $(call handoff_sdcs,rev4,mor_top)

# The release 3.0 partition and the release 4.0 top alone, without the rest
# of the hand-off
.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc: $(call handoff_sdcs,rev3,mor_sector) $(call handoff_sdcs,rev4,mor_top)
	@for report in $(HANDOFF_SDC)/rev3/mor_sector.*.*.txt $(HANDOFF_SDC)/rev4/mor_top.*.*.txt; do \
	  grep -H "^pass " $$report || exit 1; \
	done

# The committed SDC sources the sign-off helper, which a chip team does not
# have, and calls its procedure.
handoff-sdc-bad: $(call handoff_sdcs,rev4,mor_top)
	! CHECK_SDC=constraints/mor_top.func.sdc CHECK_RECORD=$(HANDOFF_SDC)/rev4/mor_top.func.tsv CHECK_CORNER=slow \
	  CHECK_LEVEL=mor_top CHECK_NETLIST=$(REV4_FINAL)/6_final.v CHECK_SPEF=$(REV4_TOP_VIEWS)/mor_top_slow.spef \
	  CHECK_MACRO_LIBS="$(SRAM_LIB) $(REV3_SECTOR_VIEWS)/mor_sector_slow.lib" \
	  sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC)/bad.txt 2>&1
	grep "^FAIL  mor_top.func.sdc line 3 sources /opt/signoff/sdc.tcl, a file outside the hand-off set" $(HANDOFF_SDC)/bad.txt
	grep "^FAIL  mor_top.func.sdc line 37 calls at_mean_arrival, which only the sign-off installation defines" \
	  $(HANDOFF_SDC)/bad.txt
	@echo "handoff-sdc-bad: the check failed on the committed SDC, as it must"

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, before and after
# the ECO and for releases 2.0 to 4.0, with the timing reports by mode and corner and the sign-off's IR
# reports, which a run of make signoff leaves in build/signoff; for releases 3.0 and 4.0 also the
# sign-off's power table and its breakdown by part
# $(1) folder, $(2) level, $(3) GDS, $(4) netlist, $(5) views folder,
# $(6) timing folder, $(7) sign-off report folder, $(8) hand-off SDC folder
handoff_level = mkdir -p $(1)/reports && \
  cp $(3) $(1)/$(2).gds && cp $(4) $(1)/$(2).v && \
  cp $(5)/$(2).lef $(5)/$(2)_slow.lib $(5)/$(2)_typical.lib $(5)/$(2)_fast.lib \
    $(5)/$(2)_slow.spef $(5)/$(2)_typical.spef $(5)/$(2)_fast.spef $(1)/ && \
  cp $(8)/$(2).func.sdc $(8)/$(2).shift.sdc $(1)/ && \
  for mode in func shift; do for corner in slow typical fast; do \
    cp $(6)/$${mode}_$$corner.txt $(1)/reports/timing_$${mode}_$$corner.txt || exit 1; \
  done; done && \
  cp $(7)/ir/VDD.log $(1)/reports/ir_VDD.log && cp $(7)/ir/VSS.log $(1)/reports/ir_VSS.log

.PHONY: handoff
handoff: sector-gds sector-views sector-final-timing top-gds top-views top-final-timing \
    eco-sector eco-sector-views eco-sector-timing eco-top eco-top-timing eco-top-views \
    rev2-sector rev2-sector-views rev2-sector-timing rev2-top rev2-top-timing rev2-top-views \
    rev21-top rev21-top-timing rev21-top-views rev3 rev3-top-views rev4 $(HANDOFF_SDCS)
	rm -rf $(HANDOFF)
	$(call handoff_level,$(HANDOFF)/frozen/mor_sector,mor_sector,$(SECTOR_FINAL_GDS),$(SECTOR_FINAL_NETLIST),$(SECTOR_VIEWS),$(BUILD)/mor_sector/final_timing,$(BUILD)/signoff/mor_sector,$(HANDOFF_SDC)/frozen)
	$(call handoff_level,$(HANDOFF)/frozen/mor_top,mor_top,$(TOP_FINAL_GDS),$(TOP_FINAL_NETLIST),$(TOP_VIEWS_DIR),$(BUILD)/mor_top/final_timing,$(BUILD)/signoff/mor_top,$(HANDOFF_SDC)/frozen)
	$(call handoff_level,$(HANDOFF)/eco/mor_sector,mor_sector,$(ECO_SECTOR_FINAL)/6_final.gds,$(ECO_SECTOR_FINAL)/6_final.v,$(ECO_SECTOR_VIEWS),$(ECO_SECTOR_TIMING),$(BUILD)/signoff/mor_sector_eco,$(HANDOFF_SDC)/eco)
	$(call handoff_level,$(HANDOFF)/eco/mor_top,mor_top,$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_ECO_RESULTS)/6_final.v,$(TOP_ECO_VIEWS),$(TOP_ECO)/final_timing,$(BUILD)/signoff/mor_top_eco,$(HANDOFF_SDC)/eco)
	$(call handoff_level,$(HANDOFF)/rev2/mor_sector,mor_sector,$(REV2_SECTOR_FINAL)/6_final.gds,$(REV2_SECTOR_FINAL)/6_final.v,$(REV2_SECTOR_VIEWS),$(REV2_SECTOR_TIMING),$(BUILD)/signoff/mor_sector_rev2,$(HANDOFF_SDC)/rev2)
	$(call handoff_level,$(HANDOFF)/rev2/mor_top,mor_top,$(REV2_TOP_RESULTS)/6_final.gds,$(REV2_TOP_RESULTS)/6_final.v,$(REV2_TOP_VIEWS),$(REV2_TOP_TIMING),$(BUILD)/signoff/mor_top_rev2,$(HANDOFF_SDC)/rev2)
	$(call handoff_level,$(HANDOFF)/rev21/mor_top,mor_top,$(REV21_FINAL)/6_final.gds,$(REV21_FINAL)/6_final.v,$(REV21_VIEWS),$(REV21_TIMING),$(BUILD)/signoff/mor_top_rev21,$(HANDOFF_SDC)/rev21)
	echo "The partition of release 2.1 is release 2.0's, in ../../rev2/mor_sector." > $(HANDOFF)/rev21/mor_sector.txt
	$(call handoff_level,$(HANDOFF)/rev3/mor_sector,mor_sector,$(REV3_SECTOR_FINAL)/6_final.gds,$(REV3_SECTOR_FINAL)/6_final.v,$(REV3_SECTOR_VIEWS),$(REV3_SECTOR_TIMING),$(BUILD)/signoff/mor_sector_rev3,$(HANDOFF_SDC)/rev3)
	$(call handoff_level,$(HANDOFF)/rev3/mor_top,mor_top,$(REV3_TOP_FINAL)/6_final.gds,$(REV3_TOP_FINAL)/6_final.v,$(REV3_TOP_VIEWS),$(REV3_TOP_TIMING),$(BUILD)/signoff/mor_top_rev3,$(HANDOFF_SDC)/rev3)
	for level in mor_sector mor_top; do \
	  cp $(BUILD)/signoff/$${level}_rev3/power/instances.tsv $(HANDOFF)/rev3/$$level/reports/power_instances.tsv && \
	  python3 scripts/power_breakdown.py --table $(BUILD)/signoff/$${level}_rev3/power/instances.tsv \
	    --netlist $(BUILD)/$${level}_rev3/final/6_final.v --report $(BUILD)/signoff/$${level}_rev3/report.json \
	    > $(HANDOFF)/rev3/$$level/reports/power_by_part.txt || exit 1; \
	done
	$(call handoff_level,$(HANDOFF)/rev4/mor_top,mor_top,$(REV4_FINAL)/6_final.gds,$(REV4_FINAL)/6_final.v,$(REV4_TOP_VIEWS),$(REV4_TIMING),$(BUILD)/signoff/mor_top_rev4,$(HANDOFF_SDC)/rev4)
	echo "The partition of release 4.0 is release 3.0's, in ../../rev3/mor_sector." > $(HANDOFF)/rev4/mor_sector.txt
	cp $(BUILD)/signoff/mor_top_rev4/power/instances.tsv $(HANDOFF)/rev4/mor_top/reports/power_instances.tsv
	python3 scripts/power_breakdown.py --table $(BUILD)/signoff/mor_top_rev4/power/instances.tsv \
	  --netlist $(REV4_FINAL)/6_final.v --report $(BUILD)/signoff/mor_top_rev4/report.json \
	  > $(HANDOFF)/rev4/mor_top/reports/power_by_part.txt
	find $(HANDOFF) -type f | sort
