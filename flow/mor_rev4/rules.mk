# Release 4.0: the top laid out again in a smaller outline around release
# 3.0's partition, from release 3.0's synthesized top

REV4 := $(BUILD)/mor_top_rev4
REV4_BASE_FLOW := $(REV4)/flow
REV4_BASE := $(REV4_BASE_FLOW)/results/sky130hd/mor_top/base
REV4_NETLIST := $(REV3)/mor_top/synth/mor_top.v
REV4_SECTOR_CHAINS := $(REV3)/mor_sector/flow/results/sky130hd/mor_sector/base/scan_chains.txt
REV4_SECTOR_GDS := $(REV3_SECTOR_FINAL)/6_final.gds

# outline
# doc/plan.rst derives each figure (make rev4-outline adds them up). The
# SRAM rows keep their order, one row per sector, and every edge keeps its
# pins in their order.
REV4_DIE := 0 0 1956 2055
REV4_CORE := 5.52 5.44 1950.2 2048.16
REV4_WEST_STRIP := 20
REV4_GAP := 65
REV4_COLUMN_CHANNEL := 55
REV4_CORRIDOR := 20
REV4_ROW_PITCHES := 517.5 524.4 517.5
REV4_EAST_PIN_TRACKS := 8
REV4_MET4_PITCH := 108.56
REV4_SETUP_MARGIN := 0.2
REV4_OUTLINE := DIE_AREA="$(REV4_DIE)" CORE_AREA="$(REV4_CORE)" MOR_WEST_STRIP=$(REV4_WEST_STRIP) \
  MOR_SRAM_GAP_WEST=$(REV4_GAP) MOR_SRAM_COLUMN_CHANNEL=$(REV4_COLUMN_CHANNEL) MOR_SRAM_ROW_PITCHES="$(REV4_ROW_PITCHES)" \
  MOR_EAST_CORRIDOR=$(REV4_CORRIDOR) MOR_EAST_BAND=column MOR_MET4_PITCH=$(REV4_MET4_PITCH) \
  MOR_EAST_PIN_TRACKS=$(REV4_EAST_PIN_TRACKS) SETUP_SLACK_MARGIN=$(REV4_SETUP_MARGIN)

# release 3.0's partition, views and chains; release 3.0's repair of the
# design rules at the end of global route
REV4_SETTINGS := $(REV4_OUTLINE) WORK_HOME=$(CURDIR)/$(REV4_BASE_FLOW) SYNTH_NETLIST_FILES=$(CURDIR)/$(REV4_NETLIST) \
  MOR_SECTOR_VIEWS=$(CURDIR)/$(REV3_SECTOR_VIEWS) MOR_SECTOR_CHAINS=$(CURDIR)/$(REV4_SECTOR_CHAINS) \
  MOR_SECTOR_GDS=$(CURDIR)/$(REV4_SECTOR_GDS) POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/mor_rev3/top_global_route.tcl

# The floorplan is redone when the outline's settings change.
.PHONY: rev4-force
rev4-force:
$(REV4)/outline.txt: rev4-force
	mkdir -p $(@D)
	echo '$(REV4_OUTLINE)' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

REV4_VIEWS := $(TOP_SRAM_LEF) $(SRAM_LIB) $(REV3_SECTOR_VIEWS)/mor_sector.lef $(REV3_SECTOR_VIEWS)/mor_sector_slow.lib \
  $(REV3_SECTOR_VIEWS)/mor_sector_fast.lib
REV4_FLOORPLAN_SCRIPTS := $(TOP_FLOORPLAN_SCRIPTS) $(REV4)/outline.txt
REV4_PLACE_SCRIPTS := $(filter-out $(SECTOR_RESULTS)/scan_chains.txt,$(TOP_PLACE_SCRIPTS)) $(REV4_SECTOR_CHAINS)
REV4_GRT_SCRIPTS := $(TOP_GRT_SCRIPTS) flow/mor_rev3/top_global_route.tcl

# after the flow: spares, final database, timing and views
REV4_PLAN := $(REV4)/spares/plan.txt
REV4_SPARES_FLOW := $(REV4)/spares/flow
REV4_STEPS := $(REV4_SPARES_FLOW)/results/sky130hd/mor_top/base
REV4_FINAL := $(REV4)/final
REV4_BASE_TIMING := $(REV4)/base_timing
REV4_TIMING := $(REV4)/final_timing
REV4_TOP_VIEWS := $(REV4)/views
REV4_LEFS := $(TOP_SRAM_LEF) $(REV3_SECTOR_VIEWS)/mor_sector.lef

$(REV4_PLAN): $(REV4_BASE)/6_final.def $(REV4_BASE)/6_final_slow.spef flow/mor_rev2/plan.py scripts/spare_reach.py \
    $(REV4_LEFS)
	mkdir -p $(@D)
	python3 flow/mor_rev2/plan.py --def $(REV4_BASE)/6_final.def --spef $(REV4_BASE)/6_final_slow.spef \
	  --liberty $(SLOW_LIB) $(addprefix --lef ,$(REV2_LEFS) $(REV4_LEFS)) \
	  $(addprefix --anchor ,$(REV2_TOP_ANCHORS)) --halo $(shell sed -n 's/^export MOR_MACRO_HALO = //p' flow/mor_top/config.mk) \
	  --plan $@ | tee $(@D)/plan.log

.PHONY: rev4-plan
rev4-plan: $(REV4_PLAN)

# the outline added up from its parts, against release 3.0's routed top,
# which it reads as it stands and never rebuilds
.PHONY: rev4-outline
rev4-outline:
	$(call need,$(REV3_TOP_FINAL)/6_final.def $(REV4_LEFS))
	python3 flow/mor_rev4/outline.py --def $(REV3_TOP_FINAL)/6_final.def \
	  $(addprefix --lef ,$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(REV4_LEFS)) \
	  --west-strip $(REV4_WEST_STRIP) --gap $(REV4_GAP) --column-channel $(REV4_COLUMN_CHANNEL) \
	  --corridor $(REV4_CORRIDOR) --row-pitches "$(REV4_ROW_PITCHES)" --die "$(REV4_DIE)" --core "$(REV4_CORE)" \
	  --sector-channel $(shell sed -n 's/^export MOR_SECTOR_CHANNEL = //p' flow/mor_top/config.mk) \
	  --east-pin-tracks $(REV4_EAST_PIN_TRACKS)

# Pictures of release 4.0, drawn from the databases as they stand, as for
# release 3.0: the placed floorplan, the router's overflow over it, the
# routed top and its clock network
REV4_PICTURE_LEFS := $(REV2_LEFS) $(REV4_LEFS)

runs/mor_top_rev4_floorplan.png: flow/mor_top/picture.tcl rev4-force
	$(call need,$(REV4_BASE)/3_place.def $(REV4_LEFS))
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp IMAGE_DEF=$(REV4_BASE)/3_place.def IMAGE_PNG=$@ \
	  IMAGE_LEFS="$(REV4_PICTURE_LEFS)" openroad -exit -no_init flow/mor_top/picture.tcl > $(REV4)/floorplan_image.log 2>&1 \
	  || { tail -20 $(REV4)/floorplan_image.log; exit 1; }

runs/mor_top_rev4_congestion.png: flow/common/congestion_picture.py rev4-force
	$(call need,$(REV4_BASE_FLOW)/reports/sky130hd/mor_top/base/congestion.rpt $(REV4_BASE)/3_place.def $(REV4_LEFS))
	python3 flow/common/congestion_picture.py --report $(REV4_BASE_FLOW)/reports/sky130hd/mor_top/base/congestion.rpt \
	  --def $(REV4_BASE)/3_place.def $(addprefix --lef ,$(REV4_LEFS)) --width 700 --png $@

runs/mor_top_rev4_route.png: flow/common/image.tcl rev4-force
	$(call need,$(REV4_FINAL)/6_final.def $(REV4_LEFS))
	$(call rev3_route_picture,$(REV4_FINAL)/6_final.def,$(REV4_PICTURE_LEFS),800,$(REV4)/route_image.log)

runs/mor_top_rev4_clock.png: flow/common/clock_picture.py scripts/spare_reach.py scripts/spare_survey.py rev4-force
	$(call need,$(REV4_FINAL)/6_final.def $(REV4_LEFS))
	python3 flow/common/clock_picture.py --def $(REV4_FINAL)/6_final.def --liberty $(SLOW_LIB) \
	  $(addprefix --lef ,$(REV4_PICTURE_LEFS)) --gated --width 900 --png $@

.PHONY: rev4-pictures
rev4-pictures: runs/mor_top_rev4_floorplan.png runs/mor_top_rev4_congestion.png runs/mor_top_rev4_route.png \
  runs/mor_top_rev4_clock.png

# The case's second entry has an overflow that is not a number, so the
# picture must fail and draw nothing.
CONGESTION_PICTURE_BAD := $(BUILD)/checks/congestion_picture_bad

.PHONY: congestion-picture-bad
congestion-picture-bad:
	rm -rf $(CONGESTION_PICTURE_BAD) && mkdir -p $(CONGESTION_PICTURE_BAD)
	! python3 flow/common/congestion_picture.py --report tests/cases/congestion_picture_bad/congestion.rpt \
	  --def tests/cases/congestion_picture_bad/small.def --lef tests/cases/congestion_picture_bad/small.lef \
	  --png $(CONGESTION_PICTURE_BAD)/small.png 2> $(CONGESTION_PICTURE_BAD)/small.txt
	grep -q "^congestion_picture: 1 of the report's 2 entries were not read$$" $(CONGESTION_PICTURE_BAD)/small.txt
	[ ! -e $(CONGESTION_PICTURE_BAD)/small.png ]
	@echo "congestion-picture-bad: the picture failed on the bad case, as it must"

# Power by part of the release 4.0 top beside release 3.0's, and over the
# workload's traffic alone
REV4_POWER := $(REV4)/power

.PHONY: rev4-power rev4-traffic-power
rev4-power:
	mkdir -p $(REV4_POWER)
	python3 scripts/power_breakdown.py --table $(BUILD)/signoff/mor_top_rev4/power/instances.tsv \
	  --netlist $(REV4_FINAL)/6_final.v --report $(BUILD)/signoff/mor_top_rev4/report.json --rst \
	  > $(REV4_POWER)/mor_top_rev4.rst || { tail -3 $(REV4_POWER)/mor_top_rev4.rst; exit 1; }
	grep -h -A1 "level's own total" $(REV4_POWER)/mor_top_rev4.rst

rev4-traffic-power:
	signoff run signoff/mor_top_rev4_traffic.toml --only power -j $(THREADS) --out $(REV4_POWER)/traffic/mor_top_rev4
