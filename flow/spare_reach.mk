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

# The spare inventory of release 2.0 for the integration notes. The page is
# committed with this generator.
.PHONY: spare-inventory
spare-inventory:
	$(call need,$(REACH_SECTOR_DEF) $(REACH_SECTOR_SPEF) $(REACH_TOP_DEF) $(REACH_TOP_SPEF) $(REACH_TOP_LEFS))
	python3 scripts/spare_inventory.py --level mor_sector $(REACH_SECTOR_DEF) $(REACH_SECTOR_SPEF) \
	  --level mor_top $(REACH_TOP_DEF) $(REACH_TOP_SPEF) --liberty $(SLOW_LIB) \
	  $(foreach lef,$(CHECK_LEF_FILES) $(REACH_TOP_LEFS),--lef $(lef)) --out doc/spare_inventory.rst
