# Release 4.0: the top in its new outline by the flow's stages, then the
# spare step of release 2.0, GDS, timing and views

include flow/mor_rev4/rules.mk

rev4_flow = $(call orfs,mor_top) $(REV4_SETTINGS)

# release 3.0's synthesized top, built with release 3.0's top
$(REV4_BASE)/1_synth.odb: $(REV3_BASE_TOP)/6_final.def constraints/mor_top.flow.sdc flow/mor_top/config.mk $(REV4_VIEWS)
	mkdir -p $(@D)
	cp $(REV4_NETLIST) $(@D)/1_2_yosys.v
	cp constraints/mor_top.flow.sdc $(@D)/1_2_yosys.sdc
	$(rev4_flow) do-1_synth

$(REV4_BASE)/2_floorplan.odb: $(REV4_BASE)/1_synth.odb $(REV4_FLOORPLAN_SCRIPTS)
	$(rev4_flow) do-floorplan

$(REV4_BASE)/3_place.odb $(REV4_BASE)/3_place.def &: $(REV4_BASE)/2_floorplan.odb $(REV4_PLACE_SCRIPTS)
	$(rev4_flow) do-place

# The tree keeps to the families that the tree builder chose for release
# 3.0's top, clock buffers and inverters. In the new floorplan it chose
# plain and double buffers by itself (bufbuf_8, buf_12, buf_16), and the
# free-running tree drew 2.77 mW against release 3.0's 2.43 mW.
REV4_CTS_ARGS := $(TOP_CTS_ARGS) -buf_list {$(addprefix sky130_fd_sc_hd__clkbuf_,1 2 4 8 16) \
  $(addprefix sky130_fd_sc_hd__inv_,1 2 4 6 8 12 16)}

$(REV4)/cts.txt: rev4-force
	mkdir -p $(@D)
	echo '$(REV4_CTS_ARGS)' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(REV4_BASE)/4_cts.odb &: $(REV4_BASE)/3_place.odb $(TOP_CTS_SCRIPTS) $(REV4)/cts.txt
	$(rev4_flow) CTS_ARGS='$(REV4_CTS_ARGS)' do-cts

$(REV4_BASE)/5_1_grt.odb &: $(REV4_BASE)/4_cts.odb $(REV4_GRT_SCRIPTS)
	$(rev4_flow) do-5_1_grt

$(REV4_BASE)/5_route.odb &: $(REV4_BASE)/5_1_grt.odb $(TOP_ROUTE_SCRIPTS)
	$(rev4_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(REV4_BASE)/6_final.odb $(REV4_BASE)/6_final.def $(REV4_BASE)/6_final.v &: $(REV4_BASE)/5_route.odb
	$(rev4_flow) do-finish

# timing of the flow's result, for the spare plan's wire loads
$(REV4_BASE_TIMING)/summary.txt $(REV4_BASE)/6_final_slow.spef &: $(REV4_BASE)/6_final.odb flow/mor_top/report_stage.tcl \
    flow/mor_top/clock_arrivals.tcl constraints/mor_top.func.sdc constraints/mor_top.shift.sdc
	$(call rev2_top_timing,$<,$(REV3_SECTOR_VIEWS),$(REV4_BASE_TIMING))
	for corner in slow typical fast; do cp $(REV4_BASE_TIMING)/$$corner.spef $(REV4_BASE)/6_final_$$corner.spef; done

# spares by reach, routed
$(REV4_STEPS)/1_spares.odb: $(REV4_BASE)/6_final.def $(REV4_PLAN) flow/mor_rev2/spares.tcl flow/mor_sector_eco/common.tcl
	mkdir -p $(@D)
	$(call rev2_step,mor_top,$(REV4_SPARES_FLOW),flow/mor_rev2/spares.tcl,\
	  MOR_SECTOR_VIEWS=$(CURDIR)/$(REV3_SECTOR_VIEWS) \
	  REV2_START=$(CURDIR)/$(REV4_BASE)/6_final.odb REV2_PLAN=$(CURDIR)/$(REV4_PLAN) \
	  REV2_CLOCK_PORTS="$(REV2_TOP_CLOCKS)" REV2_CLOCK_STUB_UM=$(REV2_CLOCK_STUB_UM) \
	  REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_LIST=$(CURDIR)/$(@D)/1_spares.cells \
	  REV2_NETS=$(CURDIR)/$(@D)/1_spares.nets REV2_DATABASE=$(CURDIR)/$@)

$(REV4_STEPS)/2_route.odb: $(REV4_STEPS)/1_spares.odb flow/mor_rev2/route.tcl
	$(call rev2_step,mor_top,$(REV4_SPARES_FLOW),flow/mor_rev2/route.tcl,\
	  MOR_SECTOR_VIEWS=$(CURDIR)/$(REV3_SECTOR_VIEWS) \
	  REV2_DATABASE_IN=$(CURDIR)/$< REV2_FILL=$(CURDIR)/$(@D)/1_spares.fill REV2_DATABASE=$(CURDIR)/$@)

$(REV4_FINAL)/6_final.odb $(REV4_FINAL)/6_final.def $(REV4_FINAL)/6_final.v &: $(REV4_STEPS)/2_route.odb \
    flow/mor_sector_eco/final.tcl
	mkdir -p $(REV4_FINAL)
	$(call rev2_step,mor_top,$(REV4_SPARES_FLOW),flow/mor_sector_eco/final.tcl,\
	  MOR_SECTOR_VIEWS=$(CURDIR)/$(REV3_SECTOR_VIEWS) ECO_DATABASE_IN=$(CURDIR)/$< ECO_FINAL=$(CURDIR)/$(REV4_FINAL))
	cp $(REV4_BASE)/6_final.sdc $(REV4_BASE)/scan_chains.txt $(REV4_FINAL)/

$(REV4_FINAL)/6_final.gds: $(REV4_FINAL)/6_final.def $(REV4_SECTOR_GDS) flow/common/gds_pins.py
	mkdir -p $(REV4_SPARES_FLOW)/logs/sky130hd/mor_top/base $(REV4_SPARES_FLOW)/objects/sky130hd/mor_top/base
	$(call orfs,mor_top) WORK_HOME=$(CURDIR)/$(REV4_SPARES_FLOW) RESULTS_DIR=$(CURDIR)/$(REV4_FINAL) \
	  MOR_SECTOR_VIEWS=$(CURDIR)/$(REV3_SECTOR_VIEWS) MOR_SECTOR_GDS=$(CURDIR)/$(REV4_SECTOR_GDS) do-gds
	klayout -zz -rd gds=$@ -rd layers="$(TOP_PIN_LAYERS)" -r flow/common/gds_pins.py

$(REV4_TIMING)/summary.txt: $(REV4_FINAL)/6_final.odb flow/mor_top/report_stage.tcl flow/mor_top/clock_arrivals.tcl \
    constraints/mor_top.func.sdc constraints/mor_top.shift.sdc
	$(call rev2_top_timing,$<,$(REV3_SECTOR_VIEWS),$(@D))
	for corner in slow typical fast; do cp $(@D)/$$corner.spef $(REV4_FINAL)/6_final_$$corner.spef; done

# views, one corner a session
$(REV4_TOP_VIEWS)/mor_top.lef $(REV4_TOP_VIEWS)/mor_top_slow.lib $(REV4_TOP_VIEWS)/mor_top_typical.lib \
    $(REV4_TOP_VIEWS)/mor_top_fast.lib &: \
    $(REV4_FINAL)/6_final.odb flow/mor_top/views.tcl constraints/mor_top.func.sdc $(SRAM_LIB) \
    $(REV3_SECTOR_VIEWS)/mor_sector_slow.lib $(REV3_SECTOR_VIEWS)/mor_sector_typical.lib $(REV3_SECTOR_VIEWS)/mor_sector_fast.lib
	mkdir -p $(REV4_TOP_VIEWS)
	for corner in slow typical fast; do \
	  MOR_ROOT=$(CURDIR) VIEW_CORNER=$$corner VIEW_DATABASE=$(REV4_FINAL)/6_final.odb VIEW_DIR=$(REV4_TOP_VIEWS) \
	  VIEW_SRAM_LIB=$(SRAM_LIB) VIEW_SECTOR_DIR=$(REV3_SECTOR_VIEWS) \
	    $(LAYOUT) -exit -threads $(THREADS) flow/mor_top/views.tcl > $(REV4_TOP_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(REV4_TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

.PHONY: rev4-floorplan rev4-place rev4-grt rev4-base rev4-top rev4-top-timing rev4-top-views rev4
rev4-floorplan: $(REV4_BASE)/2_floorplan.odb
rev4-place: $(REV4_BASE)/3_place.odb
rev4-grt: $(REV4_BASE)/5_1_grt.odb
rev4-base: $(REV4_BASE_TIMING)/summary.txt
rev4-top: $(REV4_FINAL)/6_final.gds
rev4-top-timing: $(REV4_TIMING)/summary.txt
rev4-top-views: $(REV4_TOP_VIEWS)/mor_top.lef
rev4: rev4-top rev4-top-timing rev4-top-views
