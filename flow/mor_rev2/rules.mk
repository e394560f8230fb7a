# Release 2.0: folders, the spare plans of both levels, the comparison of
# the netlists and the record

# partition: spares (step 1), then rule 7 (step 2)
REV2_SECTOR := $(BUILD)/mor_sector_rev2
REV2_SECTOR_PLAN := $(REV2_SECTOR)/spares/plan.txt
REV2_SECTOR_SPARES_FLOW := $(REV2_SECTOR)/spares/flow
REV2_SECTOR_SPARES_STEPS := $(REV2_SECTOR_SPARES_FLOW)/results/sky130hd/mor_sector/base
REV2_SECTOR_SPARES_FINAL := $(REV2_SECTOR)/spares/final
REV2_SECTOR_SPARES_TIMING := $(REV2_SECTOR)/spares/final_timing
REV2_SECTOR_CONES := $(REV2_SECTOR)/cones
REV2_SECTOR_FLOW := $(REV2_SECTOR)/flow
REV2_SECTOR_STEPS := $(REV2_SECTOR_FLOW)/results/sky130hd/mor_sector/base
REV2_SECTOR_RULE7_FINAL := $(REV2_SECTOR)/rule7/final
REV2_SECTOR_RULE7_TIMING := $(REV2_SECTOR)/rule7/final_timing
REV2_SECTOR_TOPUP_PLAN := $(REV2_SECTOR)/topup/plan.txt
REV2_SECTOR_TOPUP_FLOW := $(REV2_SECTOR)/topup/flow
REV2_SECTOR_TOPUP_STEPS := $(REV2_SECTOR_TOPUP_FLOW)/results/sky130hd/mor_sector/base
REV2_SECTOR_FINAL := $(REV2_SECTOR)/final
REV2_SECTOR_ROUTE_TIMING := $(REV2_SECTOR)/route_timing
REV2_SECTOR_TIMING := $(REV2_SECTOR)/final_timing
REV2_SECTOR_VIEWS := $(REV2_SECTOR)/views

# top: spares, then the new partition's views and GDS
REV2_TOP := $(BUILD)/mor_top_rev2
REV2_TOP_PLAN := $(REV2_TOP)/spares/plan.txt
REV2_TOP_SPARES_FLOW := $(REV2_TOP)/spares/flow
REV2_TOP_SPARES_STEPS := $(REV2_TOP_SPARES_FLOW)/results/sky130hd/mor_top/base
REV2_TOP_SPARES_FINAL := $(REV2_TOP)/spares/final
REV2_TOP_RESULTS := $(REV2_TOP)/flow/results/sky130hd/mor_top/base
REV2_TOP_TIMING := $(REV2_TOP)/final_timing
REV2_TOP_VIEWS := $(REV2_TOP)/views

# Clusters stand beside the registers of cycles 5 and 6 and the output
# lanes in the partition, and beside each lookup, the sort, the results and
# the register port in the top; the rest follow the reach rule.
REV2_SECTOR_ANCHORS := '^c5_' '^c6_survive' '^c6_pattern' '^out_'
REV2_TOP_ANCHORS := '^u_lookup0[.]' '^u_lookup1[.]' '^u_lookup2[.]' '^u_lookup3[.]' '^u_sort[.]' '^u_result[.]' \
  '^u_cfg_port[.]' '^u_cfg_core[.]'
REV2_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef

$(REV2_SECTOR_PLAN): $(ECO_SECTOR_FINAL)/6_final.def $(ECO_SECTOR_TIMING)/summary.txt flow/mor_rev2/plan.py \
    scripts/spare_reach.py
	mkdir -p $(@D)
	python3 flow/mor_rev2/plan.py --def $(ECO_SECTOR_FINAL)/6_final.def --spef $(ECO_SECTOR_FINAL)/6_final_slow.spef \
	  --liberty $(SLOW_LIB) $(addprefix --lef ,$(REV2_LEFS)) $(addprefix --anchor ,$(REV2_SECTOR_ANCHORS)) \
	  --plan $@ | tee $(@D)/plan.log

$(REV2_TOP_PLAN): $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_REPORT) flow/mor_rev2/plan.py scripts/spare_reach.py \
    $(TOP_SRAM_LEF) $(ECO_SECTOR_VIEWS)/mor_sector.lef
	mkdir -p $(@D)
	python3 flow/mor_rev2/plan.py --def $(TOP_ECO_RESULTS)/6_final.def --spef $(TOP_ECO_RESULTS)/6_final_slow.spef \
	  --liberty $(SLOW_LIB) $(addprefix --lef ,$(REV2_LEFS) $(TOP_SRAM_LEF) $(ECO_SECTOR_VIEWS)/mor_sector.lef) \
	  $(addprefix --anchor ,$(REV2_TOP_ANCHORS)) --halo $(shell sed -n 's/^export MOR_MACRO_HALO = //p' flow/mor_top/config.mk) \
	  --plan $@ | tee $(@D)/plan.log

# Rule 7 loads some of the registers that it reads, so the partition's plan
# is topped up on the database after it: the clusters in place count, and
# only registers left short of reach are split or get a new cluster.
$(REV2_SECTOR_TOPUP_PLAN): $(REV2_SECTOR_RULE7_FINAL)/6_final.def $(REV2_SECTOR_RULE7_TIMING)/summary.txt \
    flow/mor_rev2/plan.py scripts/spare_reach.py
	mkdir -p $(@D)
	python3 flow/mor_rev2/plan.py --def $(REV2_SECTOR_RULE7_FINAL)/6_final.def \
	  --spef $(REV2_SECTOR_RULE7_FINAL)/6_final_slow.spef --liberty $(SLOW_LIB) $(addprefix --lef ,$(REV2_LEFS)) \
	  --existing --prefix spare3 --plan $@ | tee $(@D)/plan.log

.PHONY: rev2-plans
rev2-plans: $(REV2_SECTOR_PLAN) $(REV2_TOP_PLAN)

# Registers whose next state differs between the partition with its spares
# and the release 2.0 synthesis, and their new cones. Rule 7 changes what
# each of the four lanes shows, so every output lane register changes and no
# other.
REV2_SECTOR_CHANGED := out_*
REV2_SECTOR_CHANGED_COUNT := 112
$(REV2_SECTOR_CONES)/patch.txt: $(ECO2_SECTOR_NETLIST) $(REV2_SECTOR_SPARES_FINAL)/6_final.v flow/mor_sector_eco/cones.py
	mkdir -p $(@D)
	python3 flow/mor_sector_eco/cones.py --liberty $(SLOW_LIB) --top mor_sector \
	  --old $(REV2_SECTOR_SPARES_FINAL)/6_final.v --new $(ECO2_SECTOR_NETLIST) --hold scan_en=0 --skip 'scan_out*' \
	  --expect '$(REV2_SECTOR_CHANGED)' --expect-count $(REV2_SECTOR_CHANGED_COUNT) --patch $@ --report $(@D)/report.txt

.PHONY: rev2-sector-cones
rev2-sector-cones: $(REV2_SECTOR_CONES)/patch.txt

# Longest wire from a spare flop's clock pin to the nearest sink of a
# last-level clock net, short enough that the clock edge at a spare stays
# within the 150 ps limit at tt
REV2_CLOCK_STUB_UM := 15

# free-running clocks that spare flops may join
REV2_SECTOR_CLOCKS := clk
REV2_TOP_CLOCKS := clk cfg_clk

# pictures of the spares of both levels
rev2_picture = python3 flow/mor_rev2/spare_picture.py --def $(1) --spef $(2) --liberty $(SLOW_LIB) \
  $(addprefix --lef ,$(REV2_LEFS) $(3)) --width $(4) --png $@

runs/mor_sector_rev2_spares.png: $(REV2_SECTOR_FINAL)/6_final.def $(REV2_SECTOR_TIMING)/summary.txt \
    flow/mor_rev2/spare_picture.py scripts/spare_reach.py
	$(call rev2_picture,$<,$(REV2_SECTOR_FINAL)/6_final_slow.spef,,900)

runs/mor_top_rev2_spares.png: $(REV2_TOP_RESULTS)/6_final.def $(REV2_TOP_TIMING)/summary.txt \
    flow/mor_rev2/spare_picture.py scripts/spare_reach.py
	$(call rev2_picture,$<,$(REV2_TOP_RESULTS)/6_final_slow.spef,$(TOP_SRAM_LEF) $(REV2_SECTOR_VIEWS)/mor_sector.lef,600)

.PHONY: rev2-pictures
rev2-pictures: runs/mor_sector_rev2_spares.png runs/mor_top_rev2_spares.png
