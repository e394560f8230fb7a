# SRAM timing margins of the release 4.0 top, and the partition's setup paths
# by the flow's extraction and by sign-off's, on the layout tool's timer.
# Both read what the layout and sign-off runs left and start neither.

MARGINS := $(BUILD)/margins
MARGIN_THREADS ?= 4
MARGIN_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MARGIN_TOP_SPEFS ?= $(BUILD)/signoff/mor_top_rev4/parasitics
ECO_SIGNOFF_SPEF ?= $(BUILD)/signoff/mor_sector_eco/parasitics/ss_100C_1v60.spef

# $(1) check, $(2) corner, $(3) partition view, $(4) SPEF, $(5) output without suffix
sram_margin_run = MARGIN_CHECK=$(1) MARGIN_CELL_LIB=$(MARGIN_CELL_LIBS)/sky130_fd_sc_hd__$(2).lib \
  MARGIN_SECTOR_LIB=$(REV3_SECTOR_VIEWS)/mor_sector_$(3).lib MARGIN_SRAM_LIB=$(SRAM_LIB) \
  MARGIN_DATABASE=$(REV4_FINAL)/6_final.odb MARGIN_SPEF=$(4) MARGIN_SDC=constraints/mor_top.func.sdc \
  MARGIN_TABLE=$(5).txt $(LAYOUT) -exit -threads $(MARGIN_THREADS) scripts/sram_margins.tcl > $(5).log 2>&1

# $(1) output without suffix
margin_failed = { grep -E "^(FAIL|Error)" $(1).log || tail -20 $(1).log; exit 1; }

.PHONY: sram-margins sram-margins-bad
sram-margins:
	mkdir -p $(MARGINS)
	rm -f $(MARGINS)/sram_margins.txt
	$(call sram_margin_run,setup,ss_100C_1v60,slow,$(MARGIN_TOP_SPEFS)/ss_100C_1v60.spef,$(MARGINS)/sram_setup_ss) \
	  || $(call margin_failed,$(MARGINS)/sram_setup_ss)
	$(call sram_margin_run,hold,ff_n40C_1v95,fast,$(MARGIN_TOP_SPEFS)/ff_n40C_1v95.spef,$(MARGINS)/sram_hold_ff) \
	  || $(call margin_failed,$(MARGINS)/sram_hold_ff)
	cat $(MARGINS)/sram_setup_ss.txt $(MARGINS)/sram_hold_ff.txt > $(MARGINS)/sram_margins.txt
	cat $(MARGINS)/sram_margins.txt

# The first case gives the top the partition's parasitics, the second a
# SPEF that does not exist, the third release 3.0's top, whose netlist is
# release 4.0's but whose layout is not. The copy is dated now, so that it
# is refused for its content and not for its date. The script must refuse
# all three and write no table.
sram-margins-bad:
	mkdir -p $(MARGINS)
	rm -f $(MARGINS)/sram_bad_design.txt $(MARGINS)/sram_bad_missing.txt $(MARGINS)/sram_bad_layout.txt
	! $(call sram_margin_run,setup,ss_100C_1v60,slow,$(REV3_SECTOR_FINAL)/6_final_slow.spef,$(MARGINS)/sram_bad_design)
	grep "^FAIL  .* describes mor_sector, not mor_top" $(MARGINS)/sram_bad_design.log
	! $(call sram_margin_run,setup,ss_100C_1v60,slow,$(MARGINS)/absent.spef,$(MARGINS)/sram_bad_missing)
	grep "^FAIL  MARGIN_SPEF: .*absent.spef is missing" $(MARGINS)/sram_bad_missing.log
	cp $(REV3_TOP_FINAL)/6_final_slow.spef $(MARGINS)/rev3_top_slow.spef
	! $(call sram_margin_run,setup,ss_100C_1v60,slow,$(MARGINS)/rev3_top_slow.spef,$(MARGINS)/sram_bad_layout)
	grep "^FAIL  .* nets with a load have no parasitics in .*rev3_top_slow.spef" $(MARGINS)/sram_bad_layout.log
	[ ! -e $(MARGINS)/sram_bad_design.txt ] && [ ! -e $(MARGINS)/sram_bad_missing.txt ] && [ ! -e $(MARGINS)/sram_bad_layout.txt ]
	@echo "sram-margins-bad: the script failed on all three bad cases, as it must"

# $(1) partition database, $(2) the flow's SPEF, $(3) sign-off's SPEF, $(4) output without suffix
extraction_run = COMPARE_DATABASE=$(1) COMPARE_CELL_LIB=$(MARGIN_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  COMPARE_SDC=constraints/mor_sector.func.sdc COMPARE_FLOW_SPEF=$(2) COMPARE_SIGNOFF_SPEF=$(3) COMPARE_RESULT=$(4).txt \
  $(LAYOUT) -exit -threads $(MARGIN_THREADS) scripts/extraction_compare.tcl > $(4).log 2>&1

# the rank ECO partition
.PHONY: extraction-compare extraction-compare-bad
extraction-compare:
	mkdir -p $(MARGINS)
	rm -f $(MARGINS)/extraction_mor_sector_eco.txt
	$(call extraction_run,$(ECO_SECTOR_FINAL)/6_final.odb,$(ECO_SECTOR_TIMING)/slow.spef,$(ECO_SIGNOFF_SPEF),$(MARGINS)/extraction_mor_sector_eco) \
	  || $(call margin_failed,$(MARGINS)/extraction_mor_sector_eco)
	cat $(MARGINS)/extraction_mor_sector_eco.txt

# The case gives the partition the top's parasitics as sign-off's.
extraction-compare-bad:
	mkdir -p $(MARGINS)
	rm -f $(MARGINS)/extraction_bad.txt
	! $(call extraction_run,$(ECO_SECTOR_FINAL)/6_final.odb,$(ECO_SECTOR_TIMING)/slow.spef,$(MARGIN_TOP_SPEFS)/ss_100C_1v60.spef,$(MARGINS)/extraction_bad)
	grep "^FAIL  .* describes mor_top, not mor_sector" $(MARGINS)/extraction_bad.log
	[ ! -e $(MARGINS)/extraction_bad.txt ]
	@echo "extraction-compare-bad: the script failed on the bad case, as it must"
