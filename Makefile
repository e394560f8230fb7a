# Muon overlap resolver: synthesis, layout and checks

# A target that a failed command leaves behind is removed, so that no
# half-written report or netlist passes for a result.
.DELETE_ON_ERROR:

BUILD := build
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef

# sector partition
SECTOR_RTL ?= $(sort $(wildcard rtl/mor_sector*.sv)) rtl/mor_popcount.sv rtl/mor_rank.sv rtl/mor_frame.sv rtl/mor_clock_gate.sv
SECTOR_NETLIST := $(BUILD)/mor_sector/synth/mor_sector.v
SECTOR_RESULTS := $(BUILD)/mor_sector/flow/results/sky130hd/mor_sector/base
SECTOR_PLACED_DEF := $(SECTOR_RESULTS)/3_place.def
SECTOR_PLACED_NETLIST := $(SECTOR_RESULTS)/3_place.v
SECTOR_PLACE_REPORT := $(BUILD)/mor_sector/place_timing.txt
SECTOR_EQUIV := $(BUILD)/mor_sector/equiv
SECTOR_VIEWS := $(BUILD)/mor_sector/views
SECTOR_ROUTE_PROBE := $(BUILD)/mor_sector/route_probe/route_probe.txt
SECTOR_FLOORPLAN_SCRIPTS := flow/mor_sector/config.mk flow/mor_sector/floorplan.tcl flow/mor_sector/pdn.tcl \
  flow/common/pins.tcl flow/common/scan.tcl
SECTOR_PLACE_SCRIPTS := flow/mor_sector/global_place.tcl flow/mor_sector/detail_place.tcl flow/common/spares.tcl \
  flow/common/tie_padding.tcl

# top
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_NETLIST := $(BUILD)/mor_top/synth/mor_top.v

# The flow's SRAM view, with a limit on the address and mask pins that a
# strong buffer meets
SRAM := sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LIB := $(BUILD)/common/$(SRAM)_TT_1p8V_25C.lib
$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib flow/common/sram_liberty.py
	mkdir -p $(@D)
	python3 flow/common/sram_liberty.py $< $@

include tools/tools.mk

.PHONY: top-synth sram-lib
top-synth: $(TOP_NETLIST)
sram-lib: $(SRAM_LIB)

.PHONY: sector-synth sector-floorplan sector-place sector-timing sector-equiv sector-views sector-route-probe
sector-synth: $(SECTOR_NETLIST)
sector-floorplan: $(SECTOR_RESULTS)/2_floorplan.odb
sector-place: $(SECTOR_PLACED_DEF)
sector-timing: $(SECTOR_PLACE_REPORT)
sector-route-probe: $(SECTOR_ROUTE_PROBE)
sector-equiv: $(SECTOR_EQUIV)/report.json
sector-views: $(SECTOR_VIEWS)/mor_sector.lef $(SECTOR_VIEWS)/mor_sector_slow.lib $(SECTOR_VIEWS)/mor_sector_typical.lib \
  $(SECTOR_VIEWS)/mor_sector_fast.lib

# floorplan and scan targets of the placed partition
CELL_LEFS := --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(SECTOR_PLACED_DEF) $(SECTOR_NETLIST)
	python3 scripts/check_floorplan.py --config flow/mor_sector/config.mk $(CELL_LEFS) \
	  --netlist $(SECTOR_NETLIST) --def $(SECTOR_PLACED_DEF)

# The case has an output on the west edge, a pin on met2, no supply net and
# no chain; the check must fail on each of these.
floorplan-check-bad:
	mkdir -p $(BUILD)/checks
	! python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk $(CELL_LEFS) \
	  --netlist tests/cases/floorplan_bad/small.v --def tests/cases/floorplan_bad/small.def > $(BUILD)/checks/floorplan_bad.txt
	grep -q "^FAIL  pins on their edge \['out (east)'\]" $(BUILD)/checks/floorplan_bad.txt
	grep -q "^FAIL  pins on met3 \[\"scan_en \['met2'\]\"\]" $(BUILD)/checks/floorplan_bad.txt
	grep -q "^FAIL  chain from scan_in\[0\]: 0 scan loads" $(BUILD)/checks/floorplan_bad.txt
	grep -q "^FAIL  VPWR and VGND of every cell on a supply net (0 nets)" $(BUILD)/checks/floorplan_bad.txt
	@echo "floorplan-check-bad: the check failed on the bad case, as it must"

# constraints of every mode: the partition on its placed netlist, the top on
# its synthesized netlist with the partition's slow view
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SECTOR_SDCS := constraints/mor_sector.func.sdc constraints/mor_sector.shift.sdc constraints/mor_sector.flow.sdc
TOP_SDCS := constraints/mor_top.func.sdc constraints/mor_top.shift.sdc constraints/mor_top.flow.sdc
check_sdc = CHECK_LIBS="$(5)" CHECK_NETLIST=$(2) CHECK_TOP=$(1) CHECK_SDC=$(3) \
  CHECK_LOG=$(BUILD)/checks/$(4).log sta -exit -no_init scripts/check_constraints.tcl > $(BUILD)/checks/$(4).txt
check_sdcs = for sdc in $(3); do \
    name=$$(basename $$sdc .sdc); \
    $(call check_sdc,$(1),$(2),$$sdc,$$name,$(4)) || status=1; \
    grep -E "^(pass|FAIL|check_constraints)" $(BUILD)/checks/$$name.txt; \
  done

.PHONY: constraints-check constraints-check-bad
constraints-check: $(SECTOR_PLACED_NETLIST) $(TOP_NETLIST) $(SRAM_LIB) $(SECTOR_VIEWS)/mor_sector_slow.lib
	mkdir -p $(BUILD)/checks
	status=0; \
	$(call check_sdcs,mor_sector,$(SECTOR_PLACED_NETLIST),$(SECTOR_SDCS),$(SLOW_LIB)); \
	$(call check_sdcs,mor_top,$(TOP_NETLIST),$(TOP_SDCS),$(SLOW_LIB) $(SRAM_LIB) $(SECTOR_VIEWS)/mor_sector_slow.lib); \
	exit $$status

constraints-check-bad: $(SECTOR_PLACED_NETLIST)
	mkdir -p $(BUILD)/checks
	! $(call check_sdc,mor_sector,$(SECTOR_PLACED_NETLIST),tests/cases/mor_sector.bad.sdc,constraints_bad,$(SLOW_LIB))
	grep -q "port 'in_dta\*' not found" $(BUILD)/checks/constraints_bad.txt
	grep -q "unconstrained endpoint" $(BUILD)/checks/constraints_bad.txt
	@echo "constraints-check-bad: the check failed on the bad case, as it must"

# layout picture of the placed partition
.PHONY: sector-image
sector-image: runs/mor_sector_place.png
runs/mor_sector_place.png: $(SECTOR_PLACED_DEF) flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp IMAGE_DEF=$(SECTOR_PLACED_DEF) IMAGE_PNG=$@ \
	  IMAGE_LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef" \
	  openroad -exit -no_init flow/common/image.tcl > $(BUILD)/mor_sector/image.log 2>&1 || { tail -20 $(BUILD)/mor_sector/image.log; exit 1; }

# continuous integration: the test command
.PHONY: ci
ci:
	bash scripts/ci.sh
