# Spare clusters within reach of every flip-flop, for changes in metal

# release 2.0
REACH_SECTOR_DEF ?= $(BUILD)/mor_sector_rev2/final/6_final.def
REACH_SECTOR_SPEF ?= $(BUILD)/mor_sector_rev2/final/6_final_slow.spef
REACH_TOP_DEF ?= $(BUILD)/mor_top_rev2/flow/results/sky130hd/mor_top/base/6_final.def
REACH_TOP_SPEF ?= $(BUILD)/mor_top_rev2/flow/results/sky130hd/mor_top/base/6_final_slow.spef
REACH_TOP_LEFS ?= $(SRAM_LEF) $(BUILD)/mor_sector_rev2/views/mor_sector.lef

# release 1.0, rank ECO
REACH_BEFORE_SECTOR_DEF ?= $(BUILD)/mor_sector_eco/final/6_final.def
REACH_BEFORE_SECTOR_SPEF ?= $(BUILD)/mor_sector_eco/final/6_final_slow.spef
REACH_BEFORE_TOP_DEF ?= $(BUILD)/mor_top_eco/flow/results/sky130hd/mor_top/base/6_final.def
REACH_BEFORE_TOP_SPEF ?= $(BUILD)/mor_top_eco/flow/results/sky130hd/mor_top/base/6_final_slow.spef
REACH_BEFORE_TOP_LEFS ?= $(SRAM_LEF) $(BUILD)/mor_sector_eco/views/mor_sector.lef

# $(1) level, $(2) DEF, $(3) SPEF, $(4) macro LEFs, $(5) output folder. The
# summary goes to $(5)/LEVEL.txt, the list of flip-flops to $(5)/LEVEL_flops.txt.
spare_reach_run = { python3 scripts/spare_reach.py --level $(1) --def $(2) --spef $(3) --liberty $(SLOW_LIB) \
    $(foreach lef,$(CHECK_LEF_FILES) $(4),--lef $(lef)) --report $(5)/$(1)_flops.txt > $(5)/$(1).txt; \
  result=$$?; cat $(5)/$(1).txt; [ $$result -eq 0 ]; }

.PHONY: spare-reach spare-reach-before
spare-reach:
	$(call need,$(REACH_SECTOR_DEF) $(REACH_SECTOR_SPEF) $(REACH_TOP_DEF) $(REACH_TOP_SPEF) $(REACH_TOP_LEFS))
	rm -rf $(CHECKS)/spare_reach && mkdir -p $(CHECKS)/spare_reach
	status=0; \
	$(call spare_reach_run,mor_sector,$(REACH_SECTOR_DEF),$(REACH_SECTOR_SPEF),,$(CHECKS)/spare_reach) \
	  || status=1; \
	$(call spare_reach_run,mor_top,$(REACH_TOP_DEF),$(REACH_TOP_SPEF),$(REACH_TOP_LEFS),$(CHECKS)/spare_reach) \
	  || status=1; \
	exit $$status

# Release 1.0 has no buf_4 among the partition's spares and no spares in the
# top, so no cluster qualifies and every flip-flop of both levels must be
# out of reach.
REACH_BEFORE = $(CHECKS)/spare_reach_before

spare-reach-before:
	$(call need,$(REACH_BEFORE_SECTOR_DEF) $(REACH_BEFORE_SECTOR_SPEF) $(REACH_BEFORE_TOP_DEF) \
	  $(REACH_BEFORE_TOP_SPEF) $(REACH_BEFORE_TOP_LEFS))
	rm -rf $(REACH_BEFORE) && mkdir -p $(REACH_BEFORE)
	! $(call spare_reach_run,mor_sector,$(REACH_BEFORE_SECTOR_DEF),$(REACH_BEFORE_SECTOR_SPEF),,$(REACH_BEFORE))
	! $(call spare_reach_run,mor_top,$(REACH_BEFORE_TOP_DEF),$(REACH_BEFORE_TOP_SPEF),$(REACH_BEFORE_TOP_LEFS),$(REACH_BEFORE))
	grep -qE "^mor_sector: [0-9]+ flip-flops, 12 spare clusters, 0 qualifying$$" $(REACH_BEFORE)/mor_sector.txt
	grep -qE "^  spare_11 lacks a free buf$$" $(REACH_BEFORE)/mor_sector.txt
	grep -qE "^FAIL  mor_sector: ([0-9]+) of \1 flip-flops out of reach$$" $(REACH_BEFORE)/mor_sector.txt
	grep -qE "^mor_top: [0-9]+ flip-flops, 0 spare clusters, 0 qualifying$$" $(REACH_BEFORE)/mor_top.txt
	grep -qE "^FAIL  mor_top: ([0-9]+) of \1 flip-flops out of reach$$" $(REACH_BEFORE)/mor_top.txt
	@echo "spare-reach-before: the check failed on release 1.0, as it must"

# The spare inventory of the newest release for the integration notes:
# release 3.0's partition and release 4.0's top. The page is committed with
# this generator.
INVENTORY_SECTOR := $(BUILD)/mor_sector_rev3/final/6_final.def $(BUILD)/mor_sector_rev3/final/6_final_slow.spef
INVENTORY_TOP := $(BUILD)/mor_top_rev4/final/6_final.def $(BUILD)/mor_top_rev4/final/6_final_slow.spef
INVENTORY_TOP_LEFS := $(SRAM_LEF) $(BUILD)/mor_sector_rev3/views/mor_sector.lef

.PHONY: spare-inventory
spare-inventory:
	$(call need,$(INVENTORY_SECTOR) $(INVENTORY_TOP) $(INVENTORY_TOP_LEFS))
	python3 scripts/spare_inventory.py --release "release 4.0 (release 3.0's partition)" \
	  --level mor_sector $(INVENTORY_SECTOR) --level mor_top $(INVENTORY_TOP) --liberty $(SLOW_LIB) \
	  $(foreach lef,$(CHECK_LEF_FILES) $(INVENTORY_TOP_LEFS),--lef $(lef)) --out doc/spare_inventory.rst

# The reach rule measured from the register's output pin, with the review's
# measurements of the cover (scripts/spare_survey.py): the wire per um at the
# what-if's 90th percentile, setup at ss with every register net at its
# limit (flat, scripts/spare_setup.tcl), cluster boxes, and the capacity of
# register groups. Only the rule at the pins passes or fails; on release 1.0
# it must fail at both levels.
SURVEY = $(CHECKS)/spare_survey
SURVEY_SECTOR_GROUPS := --group 'lanes=^out_(info|index|valid)\[' --group 'cycle 5=^c5_' --group 'cycle 6=^c6_'
SURVEY_TOP_GROUPS := --group 'result=^u_result\.res_data' --group 'final list=^u_sort\.final_list' \
  --group 'register port=^u_cfg_(port|core)\.'

# $(1) release folder, $(2) sector DEF, $(3) sector SPEF, $(4) sector netlist,
# $(5) top DEF, $(6) top SPEF, $(7) top netlist, $(8) top macro LEFs
survey_run = { mkdir -p $(1) && \
  python3 scripts/spare_survey.py loads --level mor_sector --def $(2) --spef $(3) --liberty $(SLOW_LIB) \
    $(foreach lef,$(CHECK_LEF_FILES),--lef $(lef)) --out $(1)/mor_sector.loads > $(1)/loads.log && \
  python3 scripts/spare_survey.py loads --level mor_top --def $(5) --spef $(6) --liberty $(SLOW_LIB) \
    $(foreach lef,$(CHECK_LEF_FILES) $(8),--lef $(lef)) --out $(1)/mor_top.loads >> $(1)/loads.log && \
  SURVEY_CELL_LIB=$(SLOW_LIB) SURVEY_SRAM_LIB=$(SRAM_LIB) SURVEY_SECTOR_NETLIST=$(4) SURVEY_TOP_NETLIST=$(7) \
    SURVEY_SECTOR_SPEF=$(3) SURVEY_TOP_SPEF=$(6) SURVEY_SDC=constraints/mor_top.func.sdc \
    SURVEY_SECTOR_LOADS=$(1)/mor_sector.loads SURVEY_TOP_LOADS=$(1)/mor_top.loads SURVEY_SLACKS=$(1)/slacks.txt \
    sta -exit -no_init scripts/spare_setup.tcl > $(1)/setup.log 2>&1 && \
  grep -E "^(spare_setup|FAIL)" $(1)/setup.log && \
  { python3 scripts/spare_survey.py report --level mor_sector --def $(2) --spef $(3) --liberty $(SLOW_LIB) \
      $(foreach lef,$(CHECK_LEF_FILES),--lef $(lef)) --slacks $(1)/slacks.txt --report $(1)/mor_sector_flops.txt \
      $(SURVEY_SECTOR_GROUPS) > $(1)/mor_sector.txt; sector=$$?; cat $(1)/mor_sector.txt; \
    python3 scripts/spare_survey.py report --level mor_top --def $(5) --spef $(6) --liberty $(SLOW_LIB) \
      $(foreach lef,$(CHECK_LEF_FILES) $(8),--lef $(lef)) --slacks $(1)/slacks.txt --report $(1)/mor_top_flops.txt \
      $(SURVEY_TOP_GROUPS) > $(1)/mor_top.txt; top=$$?; cat $(1)/mor_top.txt; \
    [ $$sector -eq 0 ] && [ $$top -eq 0 ]; }; }

.PHONY: spare-survey
spare-survey:
	$(call need,$(REACH_SECTOR_DEF) $(REACH_SECTOR_SPEF) $(REV2_SECTOR_FINAL)/6_final.v $(REACH_TOP_DEF) \
	  $(REACH_TOP_SPEF) $(REV2_TOP_RESULTS)/6_final.v $(REACH_TOP_LEFS) $(SRAM_LIB))
	$(call need,$(REACH_BEFORE_SECTOR_DEF) $(REACH_BEFORE_SECTOR_SPEF) $(ECO_SECTOR_FINAL)/6_final.v \
	  $(REACH_BEFORE_TOP_DEF) $(REACH_BEFORE_TOP_SPEF) $(TOP_ECO_RESULTS)/6_final.v $(REACH_BEFORE_TOP_LEFS))
	rm -rf $(SURVEY) && mkdir -p $(SURVEY)
	@echo "== release 2.0"
	$(call survey_run,$(SURVEY)/rev2,$(REACH_SECTOR_DEF),$(REACH_SECTOR_SPEF),$(REV2_SECTOR_FINAL)/6_final.v,$(REACH_TOP_DEF),$(REACH_TOP_SPEF),$(REV2_TOP_RESULTS)/6_final.v,$(REACH_TOP_LEFS))
	@echo "== release 1.0, rank ECO: the rule at the pins must fail at both levels"
	! $(call survey_run,$(SURVEY)/before,$(REACH_BEFORE_SECTOR_DEF),$(REACH_BEFORE_SECTOR_SPEF),$(ECO_SECTOR_FINAL)/6_final.v,$(REACH_BEFORE_TOP_DEF),$(REACH_BEFORE_TOP_SPEF),$(TOP_ECO_RESULTS)/6_final.v,$(REACH_BEFORE_TOP_LEFS)) \
	  > $(SURVEY)/before.log 2>&1
	grep -qE "^FAIL  mor_sector: ([0-9]+) of \1 flip-flops out of reach, measured at the pins$$" $(SURVEY)/before/mor_sector.txt
	grep -qE "^FAIL  mor_top: ([0-9]+) of \1 flip-flops out of reach, measured at the pins$$" $(SURVEY)/before/mor_top.txt
	@echo "spare-survey: the rule at the pins passes on release 2.0 and fails on release 1.0, as it must"

# The rule's estimate of the added load against the extraction, net by net,
# on the register nets that the release 1.1 what-if tapped (make rev2-metal
# first). The bad case raises one tapped net by 5 fF.
TAPS = $(CHECKS)/spare_taps
spare_taps_run = python3 scripts/spare_taps.py --start-def $(REV2_METAL_START:.odb=.def) \
  --start-spef $(REV2_METAL_SPEF) --def $(REV2_METAL_FINAL)/6_final.def --spef $(1) --liberty $(SLOW_LIB) \
  $(foreach lef,$(CHECK_LEF_FILES),--lef $(lef)) --report $(2)

.PHONY: rev2-metal-taps
rev2-metal-taps:
	$(call need,$(REV2_METAL_START:.odb=.def) $(REV2_METAL_SPEF) $(REV2_METAL_FINAL)/6_final.def \
	  $(REV2_METAL_FINAL)/6_final_slow.spef)
	rm -rf $(TAPS) && mkdir -p $(TAPS)
	$(call spare_taps_run,$(REV2_METAL_FINAL)/6_final_slow.spef,$(TAPS)/taps.txt) > $(TAPS)/summary.txt; \
	  status=$$?; cat $(TAPS)/summary.txt; exit $$status
	python3 tests/cases/spare_taps_bad/raise_net.py $(REV2_METAL_FINAL)/6_final_slow.spef $(TAPS)/bad.spef
	! $(call spare_taps_run,$(TAPS)/bad.spef,$(TAPS)/bad.txt) > $(TAPS)/bad.log
	grep -qE "^FAIL  spare_taps: 1 of [0-9]+ estimates fall short" $(TAPS)/bad.log
	grep -qE "^  short  c6_pattern\[19\]:" $(TAPS)/bad.log
	@echo "rev2-metal-taps: the comparison failed on the raised net, as it must"

# What release 2.1 leaves: the reach rule on its top, which the change's
# taps and gates break beside the sort, and the free gates of the east strip
# before and after it. A run without its summary fails.
REV21_SPARE_BOX := 1850,850,2200,1750
REV21_REACH = $(CHECKS)/rev21_spare_reach

.PHONY: rev21-spare-reach
rev21-spare-reach:
	$(call need,$(REV21_FINAL)/6_final.def $(REV21_FINAL)/6_final_slow.spef $(REACH_TOP_DEF) $(REACH_TOP_SPEF) \
	  $(REACH_TOP_LEFS))
	rm -rf $(REV21_REACH) && mkdir -p $(REV21_REACH)
	-$(call spare_reach_run,mor_top,$(REV21_FINAL)/6_final.def,$(REV21_FINAL)/6_final_slow.spef,$(REACH_TOP_LEFS),$(REV21_REACH)) \
	  > /dev/null
	grep -E "^(PASS|FAIL)  mor_top: " $(REV21_REACH)/mor_top.txt
	for release in 2.0 2.1; do \
	  if [ $$release = 2.0 ]; then def=$(REACH_TOP_DEF); spef=$(REACH_TOP_SPEF); \
	  else def=$(REV21_FINAL)/6_final.def; spef=$(REV21_FINAL)/6_final_slow.spef; fi; \
	  python3 scripts/spare_count.py --def $$def --spef $$spef --liberty $(SLOW_LIB) --box $(REV21_SPARE_BOX) \
	    $(foreach lef,$(CHECK_LEF_FILES) $(REACH_TOP_LEFS),--lef $(lef)) || exit 1; \
	done

# picture of the release 2.1 top's east strip: used spare gates in black
runs/mor_top_rev21_spares.png: $(REV21_FINAL)/6_final.def $(REV21_TIMING)/summary.txt flow/mor_rev2/spare_picture.py \
    scripts/spare_reach.py
	python3 flow/mor_rev2/spare_picture.py --def $< --spef $(REV21_FINAL)/6_final_slow.spef --liberty $(SLOW_LIB) \
	  $(addprefix --lef ,$(REV2_LEFS) $(TOP_SRAM_LEF) $(REV2_SECTOR_VIEWS)/mor_sector.lef) --width 360 \
	  --window 1750,850,2200,1750 --png $@

.PHONY: rev21-picture
rev21-picture: runs/mor_top_rev21_spares.png
