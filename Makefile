# Muon overlap resolver: synthesis, layout and checks

# A target that a failed command leaves behind is removed, so that no
# half-written report or netlist passes for a result.
.DELETE_ON_ERROR:

BUILD := build

# Sources take back the dates of their content, so that a kept build/ is
# rebuilt only where content changed.
CONTENT_DATES := $(shell python3 scripts/content_dates.py --record $(BUILD)/content_dates.json 1>&2)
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
SECTOR_CTS_SCRIPTS := flow/mor_sector/route.mk flow/mor_sector/cts.tcl constraints/mor_sector.flow.sdc
SECTOR_GRT_SCRIPTS := flow/mor_sector/global_route.tcl flow/common/antennas.tcl
SECTOR_ROUTE_SCRIPTS := flow/common/decap.tcl
SECTOR_FINAL_DEF := $(SECTOR_RESULTS)/6_final.def
SECTOR_FINAL_NETLIST := $(SECTOR_RESULTS)/6_final.v
SECTOR_FINAL_GDS := $(SECTOR_RESULTS)/6_final.gds
SECTOR_FINAL_REPORT := $(BUILD)/mor_sector/final_timing/summary.txt
# GDS layers of met3 and met4, which hold the signal and supply pins
SECTOR_PIN_LAYERS := 70 71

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

# ECO of the rank rule. The patches in eco/ are applied to a copy of the
# frozen sources, so that rtl/, model/ and tb/ stay as they are and the frozen
# databases still rebuild from them. The patched model writes its own vectors.
ECO_SOURCES := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP := $(ECO_SOURCES)/patched
ECO_SECTOR_RTL := $(addprefix $(ECO_SOURCES)/,$(SECTOR_RTL)) $(ECO_SOURCES)/rtl/mor_sector_layers.sv
ECO_TOP_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL)) $(ECO_SOURCES)/rtl/mor_sector_layers.sv

$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/tb_mor_top.sv
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl model tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	python3 $(ECO_SOURCES)/model/gen_cases.py --out $(ECO_SOURCES)/tests/cases
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_STAMP)

# Release 1.1: a survivor with station pattern 0000 gives no result. Its
# patches apply on top of the rank ECO's, to a copy of those sources.
ECO2_SOURCES := $(BUILD)/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/empty_pattern/*.patch))
ECO2_STAMP := $(ECO2_SOURCES)/patched
ECO2_SECTOR_RTL := $(patsubst $(ECO_SOURCES)/%,$(ECO2_SOURCES)/%,$(ECO_SECTOR_RTL))
ECO2_TOP_RTL := $(patsubst $(ECO_SOURCES)/%,$(ECO2_SOURCES)/%,$(ECO_TOP_RTL))

$(ECO2_STAMP): $(ECO2_PATCHES) $(ECO_STAMP)
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)/tests
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO2_SOURCES) < $$patch || exit 1; \
	done
	python3 $(ECO2_SOURCES)/model/gen_cases.py --out $(ECO2_SOURCES)/tests/cases
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_STAMP)

# Release 2.1: a survivor whose pT table entry is zero gives no result, made
# in the top's metal on release 2.0. Its patches apply on top of release
# 2.0's sources (the rank ECO's with release 1.1's), to a copy of those.
REV21_SOURCES := $(BUILD)/rev21/src
REV21_PATCHES := $(sort $(wildcard eco/zero_entry/*.patch))
REV21_STAMP := $(REV21_SOURCES)/patched
REV21_TOP_RTL := $(patsubst $(ECO_SOURCES)/%,$(REV21_SOURCES)/%,$(ECO_TOP_RTL))

$(REV21_STAMP): $(REV21_PATCHES) $(ECO2_STAMP)
	rm -rf $(REV21_SOURCES)
	mkdir -p $(REV21_SOURCES)/tests
	cp -r $(ECO2_SOURCES)/rtl $(ECO2_SOURCES)/model $(ECO2_SOURCES)/tb $(REV21_SOURCES)/
	for patch in $(REV21_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(REV21_SOURCES) < $$patch || exit 1; \
	done
	python3 $(REV21_SOURCES)/model/gen_cases.py --out $(REV21_SOURCES)/tests/cases
	touch $@

.PHONY: rev21-sources
rev21-sources: $(REV21_STAMP)

# Release 3.0: release 2.1's function in the base layers of both levels,
# with clock gates on the registers that load every cycle. Its RTL patch
# applies to a copy of release 2.1's RTL; the testbench, model and vectors
# are release 2.1's.
REV3_SOURCES := $(BUILD)/rev3/src
REV3_PATCHES := $(sort $(wildcard eco/power/*.patch))
REV3_STAMP := $(REV3_SOURCES)/patched
REV3_SECTOR_RTL := $(patsubst $(ECO_SOURCES)/%,$(REV3_SOURCES)/%,$(ECO_SECTOR_RTL))
REV3_TOP_RTL := $(patsubst $(ECO_SOURCES)/%,$(REV3_SOURCES)/%,$(ECO_TOP_RTL))

$(REV3_STAMP): $(REV3_PATCHES) $(REV21_STAMP)
	rm -rf $(REV3_SOURCES)
	mkdir -p $(REV3_SOURCES)
	cp -r $(REV21_SOURCES)/rtl $(REV3_SOURCES)/
	for patch in $(REV3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(REV3_SOURCES) < $$patch || exit 1; \
	done
	touch $@

.PHONY: rev3-sources
rev3-sources: $(REV3_STAMP)

include tools/tools.mk
include flow/mor_top/rules.mk
include tools/top.mk
include tools/handoff.mk
include tools/eco.mk
include tools/eco_top.mk
include tools/eco_bench.mk
include tools/eco2.mk
include tools/rev2.mk
include tools/rev2_metal.mk
include tools/rev21.mk
include tools/rev3.mk
include tools/rev4.mk
include flow/mask_list.mk
include flow/spare_reach.mk

.PHONY: top-synth sram-lib
top-synth: $(TOP_NETLIST)
sram-lib: $(SRAM_LIB)

.PHONY: sector-synth sector-floorplan sector-place sector-timing sector-equiv sector-views sector-route-probe
.PHONY: sector-cts sector-grt sector-route sector-final sector-gds sector-final-timing
sector-synth: $(SECTOR_NETLIST)
sector-floorplan: $(SECTOR_RESULTS)/2_floorplan.odb
sector-place: $(SECTOR_PLACED_DEF)
sector-cts: $(SECTOR_RESULTS)/4_cts.odb
sector-grt: $(SECTOR_RESULTS)/5_1_grt.odb
sector-route: $(SECTOR_RESULTS)/5_route.odb
sector-final: $(SECTOR_FINAL_DEF) $(SECTOR_FINAL_NETLIST)
sector-gds: $(SECTOR_FINAL_GDS)
sector-final-timing: $(SECTOR_FINAL_REPORT)
sector-timing: $(SECTOR_PLACE_REPORT)
sector-route-probe: $(SECTOR_ROUTE_PROBE)
sector-equiv: $(SECTOR_EQUIV)/report.json
sector-views: $(SECTOR_VIEWS)/mor_sector.lef $(SECTOR_VIEWS)/mor_sector_slow.lib $(SECTOR_VIEWS)/mor_sector_typical.lib \
  $(SECTOR_VIEWS)/mor_sector_fast.lib

# floorplan and scan targets of the placed partition
CELL_LEFS := --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef

.PHONY: floorplan-check floorplan-check-bad
FLOORPLAN_OPTIONS ?=
floorplan-check: $(SECTOR_PLACED_DEF) $(SECTOR_NETLIST)
	python3 scripts/check_floorplan.py --config flow/mor_sector/config.mk $(CELL_LEFS) $(FLOORPLAN_OPTIONS) \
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

# layout picture of the routed partition
.PHONY: sector-route-image
sector-route-image: runs/mor_sector_route.png
runs/mor_sector_route.png: $(SECTOR_FINAL_DEF) flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp IMAGE_DEF=$(SECTOR_FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	  IMAGE_LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef" \
	  openroad -exit -no_init flow/common/image.tcl > $(BUILD)/mor_sector/route_image.log 2>&1 || { tail -20 $(BUILD)/mor_sector/route_image.log; exit 1; }

# continuous integration: the test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Project checks beside sign-off: scan shift, four-state reset, flat
# timing across both levels, and the targets that sign-off does not measure
CHECKS := $(BUILD)/checks_own
CHECK_TOP_RESULTS := $(BUILD)/mor_top/flow/results/sky130hd/mor_top/base
CHECK_LEF_FILES := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef

include tools/checks.mk
include tools/margins.mk
include tools/ci.mk

# The checks read other steps' outputs and never rebuild them, so that a
# check cannot start a layout run. A missing input fails the check.
need = for file in $(1); do [ -f $$file ] || { echo "FAIL  $$file is missing"; exit 1; }; done

# CHECK_STAGE=placed checks the placed netlists, and flat timing uses wire
# estimates and ideal clocks. CHECK_STAGE=final checks the routed netlists
# with each corner's extracted SPEF. In a SPEF path, CORNER stands for the
# corner (ss_100C_1v60) and SPEED for its kind (slow).
CHECK_STAGE ?= placed
ifeq ($(CHECK_STAGE),final)
CHECK_SECTOR_NETLIST ?= $(SECTOR_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
FLAT_PARASITICS := extracted
FLAT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FLAT_SECTOR_NETLIST ?= $(CHECK_SECTOR_NETLIST)
FLAT_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final_SPEED.spef
FLAT_SECTOR_SPEF ?= $(SECTOR_RESULTS)/6_final_SPEED.spef
TARGETS_SECTOR_DEF ?= $(SECTOR_RESULTS)/6_final.def
TARGETS_TOP_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
else
CHECK_SECTOR_NETLIST ?= $(SECTOR_PLACED_NETLIST)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/3_place.v
FLAT_PARASITICS := estimated
FLAT_TOP_NETLIST ?= $(CHECKS)/estimates/mor_top.v
FLAT_SECTOR_NETLIST ?= $(CHECKS)/estimates/mor_sector.v
FLAT_TOP_SPEF ?= $(CHECKS)/estimates/mor_top.spef
FLAT_SECTOR_SPEF ?= $(CHECKS)/estimates/mor_sector.spef
TARGETS_SECTOR_DEF ?= $(SECTOR_PLACED_DEF)
TARGETS_TOP_DEF ?= $(CHECK_TOP_RESULTS)/3_place.def
endif

# The chain file is the stitcher's order, compared flop by flop. The trace
# passes through every buffer and inverter of the slow library.
# SCAN_EXIT_EDGES counts clk edges between the fall of rst_n and the fall of
# test_mode at the end of the top's run.
SCAN_SECTOR_NETLIST ?= $(CHECK_SECTOR_NETLIST)
SCAN_SECTOR_CHAINS ?= $(SECTOR_RESULTS)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
SCAN_TOP_CHAINS ?= $(CHECK_TOP_RESULTS)/scan_chains.txt
SCAN_EXIT_EDGES ?= 2

# $(1) level, $(2) folder, $(3) netlists, $(4) chain file, $(5) plusargs
scan_run = rm -rf $(CHECKS)/$(2) && mkdir -p $(CHECKS)/$(2) && status=0; \
  python3 scripts/scan_chains.py --top mor_$(1) --liberty $(SLOW_LIB) --chain-file $(4) \
    --out $(CHECKS)/$(2)/chains.svh $(3) > $(CHECKS)/$(2)/chains.txt || status=1; \
  cat $(CHECKS)/$(2)/chains.txt; \
  $(call check_sim,scan_shift_$(1),$(CHECKS)/$(2),$(3),$(5)) || status=1; \
  grep -E "^(pass|FAIL|note|SCAN)|SCAN FAIL" $(CHECKS)/$(2)/sim.log || tail -20 $(CHECKS)/$(2)/sim.log; \
  grep -q "^SCAN PASS" $(CHECKS)/$(2)/sim.log || status=1

.PHONY: scan-sim scan-sim-sector scan-sim-top scan-sim-bad
scan-sim: scan-sim-sector scan-sim-top

scan-sim-sector:
	$(call need,$(SCAN_SECTOR_NETLIST) $(SCAN_SECTOR_CHAINS))
	$(call scan_run,sector,scan_sector,$(SCAN_SECTOR_NETLIST),$(SCAN_SECTOR_CHAINS)); exit $$status

scan-sim-top:
	$(call need,$(SCAN_TOP_NETLIST) $(SCAN_SECTOR_NETLIST) $(SCAN_TOP_CHAINS))
	$(call scan_run,top,scan_top,$(SCAN_TOP_NETLIST) $(SCAN_SECTOR_NETLIST),$(SCAN_TOP_CHAINS),+exit_edges=$(SCAN_EXIT_EDGES)); \
	  exit $$status

# Chain 1 of the case is one flop short of its chain file and chain 2 is cut
# before its output; both the trace and the simulation must fail on them.
scan-sim-bad:
	$(call scan_run,sector,scan_bad,tests/cases/scan_sim_bad/mor_sector.v,tests/cases/scan_sim_bad/scan_chains.txt); \
	  [ $$status -ne 0 ]
	grep -q "^FAIL  chain scan_in\[1\] -> scan_out\[1\], 2 flops, the chain file lists 3" $(CHECKS)/scan_bad/chains.txt
	grep -q "^FAIL  chain scan_in\[2\]: 0 scan loads after 3 flops" $(CHECKS)/scan_bad/chains.txt
	grep -q "^FAIL  chain 1: .* wrong at scan_out\[1\] for a length of 3" $(CHECKS)/scan_bad/sim.log
	grep -q "^FAIL  chain 2: .* wrong at scan_out\[2\] for a length of 3" $(CHECKS)/scan_bad/sim.log
	grep -q "^pass  chain 3: 64 bits reached scan_out\[3\] after exactly 3 edges" $(CHECKS)/scan_bad/sim.log
	@echo "scan-sim-bad: the check failed on the bad case, as it must"

# Four-state run of the top: the RTL, and at CHECK_STAGE=final the routed
# netlists of both levels
FOUR_STATE_SOURCES ?= $(if $(filter final,$(CHECK_STAGE)),$(CHECK_TOP_NETLIST) $(CHECK_SECTOR_NETLIST),$(TOP_RTL))

four_state_run = rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1) && status=0; \
  $(call check_sim,four_state_top,$(CHECKS)/$(1),$(2)) || status=1; \
  grep -E "^(FAIL|FOUR-STATE|[0-9]+ clk)|FOUR-STATE FAIL" $(CHECKS)/$(1)/sim.log || tail -20 $(CHECKS)/$(1)/sim.log; \
  grep -q "^FOUR-STATE PASS" $(CHECKS)/$(1)/sim.log || status=1

.PHONY: four-state four-state-bad
four-state:
	$(call need,$(FOUR_STATE_SOURCES))
	$(call four_state_run,four_state,$(FOUR_STATE_SOURCES)); exit $$status

# The case takes the reset off mor_schedule's token register.
four-state-bad:
	rm -rf $(CHECKS)/four_state_bad_rtl && mkdir -p $(CHECKS)/four_state_bad_rtl
	cp $(TOP_RTL) $(CHECKS)/four_state_bad_rtl
	patch -s -d $(CHECKS)/four_state_bad_rtl -p1 < tests/cases/four_state_bad/mor_schedule.patch
	$(call four_state_run,four_state_bad,$(CHECKS)/four_state_bad_rtl/*.sv); [ $$status -ne 0 ]
	grep -q "^FAIL  res_first is x" $(CHECKS)/four_state_bad/sim.log
	@echo "four-state-bad: the check failed on the bad case, as it must"

# flat timing of both levels
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_MODES := func shift
FLAT_SRAM_LIB ?= $(SRAM_LIB)

# wire estimates of both placed levels, for CHECK_STAGE=placed
CHECK_SECTOR_PLACED_DEF ?= $(SECTOR_PLACED_DEF)
CHECK_TOP_PLACED_DEF ?= $(CHECK_TOP_RESULTS)/3_place.def
estimates = $(call need,$(CHECK_SECTOR_PLACED_DEF) $(CHECK_TOP_PLACED_DEF) $(SECTOR_VIEWS)/mor_sector.lef \
    $(SECTOR_VIEWS)/mor_sector_slow.lib $(SRAM_LIB)); \
  rm -rf $(CHECKS)/estimates && mkdir -p $(CHECKS)/estimates; \
  $(call check_estimate,$(CHECK_SECTOR_PLACED_DEF),$(CHECK_LEF_FILES),$(SLOW_LIB),$(CHECKS)/estimates/mor_sector) \
    || { tail -20 $(CHECKS)/estimates/mor_sector.log; exit 1; }; \
  $(call check_estimate,$(CHECK_TOP_PLACED_DEF),$(CHECK_LEF_FILES) $(SRAM_LEF) $(SECTOR_VIEWS)/mor_sector.lef,$(SLOW_LIB) \
    $(SRAM_LIB) $(SECTOR_VIEWS)/mor_sector_slow.lib,$(CHECKS)/estimates/mor_top) \
    || { tail -20 $(CHECKS)/estimates/mor_top.log; exit 1; }

# $(1) mode, $(2) corner, $(3) SDC, $(4) output path without suffix
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_PARASITICS=$(FLAT_PARASITICS) \
  FLAT_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SECTOR_NETLIST=$(FLAT_SECTOR_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SECTOR_SPEF=$(FLAT_SECTOR_SPEF) \
  FLAT_RESULT=$(4).json FLAT_PATHS=$(4).paths sta -exit -no_init scripts/flat_timing.tcl > $(4).txt 2>&1; \
  grep -E "^(flat_timing|setup|hold|unannotated|clk at|note|FAIL|Error)" $(4).txt

.PHONY: flat-timing flat-timing-bad
flat-timing:
	$(if $(filter placed,$(CHECK_STAGE)),$(estimates))
	$(call need,$(FLAT_TOP_NETLIST) $(FLAT_SECTOR_NETLIST) $(FLAT_SRAM_LIB))
	rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_run,$$mode,$$corner,constraints/mor_top.$$mode.sdc,$(CHECKS)/flat_timing/$${mode}_$$corner); \
	    grep -q "^flat_timing $$mode $$corner: all passed" $(CHECKS)/flat_timing/$${mode}_$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$status

# The case cuts the clk period to 5.0 ns.
flat-timing-bad:
	$(if $(filter placed,$(CHECK_STAGE)),$(estimates))
	$(call need,$(FLAT_TOP_NETLIST) $(FLAT_SECTOR_NETLIST) $(FLAT_SRAM_LIB))
	rm -rf $(CHECKS)/flat_timing_bad && mkdir -p $(CHECKS)/flat_timing_bad
	$(call flat_run,func,ss_100C_1v60,tests/cases/flat_timing_bad/mor_top.func.sdc,$(CHECKS)/flat_timing_bad/func_ss_100C_1v60)
	! grep -q "all passed" $(CHECKS)/flat_timing_bad/func_ss_100C_1v60.txt
	grep -q "^FAIL  setup slack -" $(CHECKS)/flat_timing_bad/func_ss_100C_1v60.txt
	grep -q "^setup into the partitions: worst slack -" $(CHECKS)/flat_timing_bad/func_ss_100C_1v60.txt
	@echo "flat-timing-bad: the check failed on the bad case, as it must"

# Targets that sign-off does not measure, from both levels' DEF, the
# sign-off reports and the flat timing results
SIGNOFF_SECTOR_REPORT ?= $(BUILD)/signoff/mor_sector/report.json
SIGNOFF_TOP_REPORT ?= $(BUILD)/signoff/mor_top/report.json
TARGETS_OPTIONS ?=
# The starting utilization is that of the synthesis which the partition was
# placed from. Releases 1.1 to 2.1 change release 1.0's placed partition by
# ECO, so they keep its netlist and placement; release 3.0's partition is
# placed from its own synthesis.
TARGETS_SECTOR_NETLIST ?= $(SECTOR_NETLIST)
TARGETS_SECTOR_PLACED_DEF ?= $(SECTOR_PLACED_DEF)
TARGETS_SECTOR_LEF ?= $(SECTOR_VIEWS)/mor_sector.lef
targets_run = python3 scripts/check_targets.py $(foreach lef,$(CHECK_LEF_FILES) $(SRAM_LEF) $(2),--lef $(lef)) $(TARGETS_OPTIONS) $(1)

.PHONY: targets-check targets-check-bad
targets-check:
	$(call need,$(TARGETS_SECTOR_DEF) $(TARGETS_TOP_DEF) $(TARGETS_SECTOR_NETLIST) $(TARGETS_SECTOR_PLACED_DEF) \
	  $(TARGETS_SECTOR_LEF))
	$(call targets_run,--sector-config flow/mor_sector/config.mk --sector-netlist $(TARGETS_SECTOR_NETLIST) \
	  --sector-placed-def $(TARGETS_SECTOR_PLACED_DEF) --sector-def $(TARGETS_SECTOR_DEF) --top-def $(TARGETS_TOP_DEF) --sector-report $(SIGNOFF_SECTOR_REPORT) \
	  --top-report $(SIGNOFF_TOP_REPORT) --flat $(CHECKS)/flat_timing,$(TARGETS_SECTOR_LEF))

# The case misses every target once: a netlist with a register that the
# placement lacks, utilization (at a figure that the pending row does not give), pin side and layer at both
# levels, west strip, channels, sector order, SRAM orientation, IR drop,
# latency and the clock offset between the levels.
targets-check-bad:
	mkdir -p $(CHECKS)
	! $(call targets_run,--open-utilization rev3-start-utilization --sector-config tests/cases/targets_bad/config.mk \
	  --sector-netlist tests/cases/targets_bad/sector.v --sector-placed-def tests/cases/targets_bad/sector.def \
	  --sector-def tests/cases/targets_bad/sector.def \
	  --top-def tests/cases/targets_bad/top.def --sector-report tests/cases/targets_bad/report_sector.json \
	  --top-report tests/cases/targets_bad/report_top.json --flat tests/cases/targets_bad/flat,tests/cases/targets_bad/mor_sector.lef) \
	  > $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_sector: the synthesized netlist's 2 registers and clock gates are the placed DEF's (1 not placed \['last'\]" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_sector: starting utilization 16.4%" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_sector: 3 pins on their edge \['out_valid\[0\] (east)'\]" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_sector: pins on met3 \[\"in_data\[0\] \['met2'\]\"\]" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: u_sector0 40.00 um from the core's west edge" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: channel u_sector3 to u_sector2 35.00 um" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: north to south" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: 8 SRAMs, all R0 or MX \['u_lookup2.u_sram_b.u_macro R270'\]" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: 4 pins on their edge \['clk (south)'\]" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: pins on met3 \[\"cfg_ack \['met2'\]\"\]" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  IR drop of both levels 3.20 %" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: clock_skew_ns None" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  mor_top: latency \[17.0, 16.0, 17.0\]" $(CHECKS)/targets_bad.txt
	grep -q "^FAIL  flat func ss_100C_1v60: .* +0.750 ns apart" $(CHECKS)/targets_bad.txt
	@echo "targets-check-bad: the check failed on the bad case, as it must"

# whole sign-off: both levels from the sources to GDS, the sign-off command on
# each, then the project's own checks on the final netlists
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# the same checks on the ECO databases of both levels
ECO_CHECK_VARS := CHECK_STAGE=final CHECKS=$(BUILD)/checks_eco CHECK_TOP_RESULTS=$(TOP_ECO_RESULTS) \
  CHECK_SECTOR_NETLIST=$(ECO_SECTOR_FINAL)/6_final.v FLAT_SECTOR_SPEF=$(ECO_SECTOR_FINAL)/6_final_SPEED.spef \
  TARGETS_SECTOR_DEF=$(ECO_SECTOR_FINAL)/6_final.def SIGNOFF_SECTOR_REPORT=$(BUILD)/signoff/mor_sector_eco/report.json \
  SIGNOFF_TOP_REPORT=$(BUILD)/signoff/mor_top_eco/report.json \
  TARGETS_SECTOR_LEF=$(ECO_SECTOR_VIEWS)/mor_sector.lef

.PHONY: eco-scan-sim eco-four-state eco-flat-timing eco-targets-check
eco-scan-sim:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) scan-sim
eco-four-state:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) four-state
eco-flat-timing:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) flat-timing
eco-targets-check:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) targets-check

# the same checks on the release 2.0 databases of both levels
REV2_CHECK_VARS := CHECK_STAGE=final CHECKS=$(BUILD)/checks_rev2 CHECK_TOP_RESULTS=$(REV2_TOP_RESULTS) \
  CHECK_SECTOR_NETLIST=$(REV2_SECTOR_FINAL)/6_final.v FLAT_SECTOR_SPEF=$(REV2_SECTOR_FINAL)/6_final_SPEED.spef \
  TARGETS_SECTOR_DEF=$(REV2_SECTOR_FINAL)/6_final.def SIGNOFF_SECTOR_REPORT=$(BUILD)/signoff/mor_sector_rev2/report.json \
  SIGNOFF_TOP_REPORT=$(BUILD)/signoff/mor_top_rev2/report.json \
  TARGETS_SECTOR_LEF=$(REV2_SECTOR_VIEWS)/mor_sector.lef

.PHONY: rev2-scan-sim rev2-four-state rev2-flat-timing rev2-targets-check
rev2-scan-sim:
	$(MAKE) --no-print-directory $(REV2_CHECK_VARS) scan-sim
rev2-four-state:
	$(MAKE) --no-print-directory $(REV2_CHECK_VARS) four-state
rev2-flat-timing:
	$(MAKE) --no-print-directory $(REV2_CHECK_VARS) flat-timing
rev2-targets-check:
	$(MAKE) --no-print-directory $(REV2_CHECK_VARS) targets-check

# the same checks on the release 2.1 top with the release 2.0 partition
REV21_CHECK_VARS := CHECK_STAGE=final CHECKS=$(BUILD)/checks_rev21 CHECK_TOP_RESULTS=$(REV21_FINAL) \
  CHECK_SECTOR_NETLIST=$(REV2_SECTOR_FINAL)/6_final.v FLAT_SECTOR_SPEF=$(REV2_SECTOR_FINAL)/6_final_SPEED.spef \
  TARGETS_SECTOR_DEF=$(REV2_SECTOR_FINAL)/6_final.def SIGNOFF_SECTOR_REPORT=$(BUILD)/signoff/mor_sector_rev2/report.json \
  SIGNOFF_TOP_REPORT=$(BUILD)/signoff/mor_top_rev21/report.json \
  TARGETS_SECTOR_LEF=$(REV2_SECTOR_VIEWS)/mor_sector.lef

.PHONY: rev21-scan-sim rev21-four-state rev21-flat-timing rev21-targets-check
rev21-scan-sim:
	$(MAKE) --no-print-directory $(REV21_CHECK_VARS) scan-sim
rev21-four-state:
	$(MAKE) --no-print-directory $(REV21_CHECK_VARS) four-state
rev21-flat-timing:
	$(MAKE) --no-print-directory $(REV21_CHECK_VARS) flat-timing
rev21-targets-check:
	$(MAKE) --no-print-directory $(REV21_CHECK_VARS) targets-check

# the same checks on the release 3.0 databases of both levels
REV3_CHECK_VARS := CHECK_STAGE=final CHECKS=$(BUILD)/checks_rev3 CHECK_TOP_RESULTS=$(REV3_TOP_FINAL) \
  CHECK_SECTOR_NETLIST=$(REV3_SECTOR_FINAL)/6_final.v FLAT_SECTOR_SPEF=$(REV3_SECTOR_FINAL)/6_final_SPEED.spef \
  SCAN_SECTOR_CHAINS=$(REV3_BASE_SECTOR)/scan_chains.txt \
  TARGETS_SECTOR_DEF=$(REV3_SECTOR_FINAL)/6_final.def SIGNOFF_SECTOR_REPORT=$(BUILD)/signoff/mor_sector_rev3/report.json \
  TARGETS_SECTOR_NETLIST=$(REV3)/mor_sector/synth/mor_sector.v TARGETS_SECTOR_PLACED_DEF=$(REV3_BASE_SECTOR)/3_place.def \
  TARGETS_SECTOR_LEF=$(REV3_SECTOR_VIEWS)/mor_sector.lef \
  SIGNOFF_TOP_REPORT=$(BUILD)/signoff/mor_top_rev3/report.json TARGETS_OPTIONS="--open-utilization rev3-start-utilization"
REV3_REACH_VARS := CHECKS=$(BUILD)/checks_rev3 REACH_SECTOR_DEF=$(REV3_SECTOR_FINAL)/6_final.def \
  REACH_SECTOR_SPEF=$(REV3_SECTOR_FINAL)/6_final_slow.spef REACH_TOP_DEF=$(REV3_TOP_FINAL)/6_final.def \
  REACH_TOP_SPEF=$(REV3_TOP_FINAL)/6_final_slow.spef REACH_TOP_LEFS="$(SRAM_LEF) $(REV3_SECTOR_VIEWS)/mor_sector.lef"

.PHONY: rev3-scan-sim rev3-four-state rev3-flat-timing rev3-targets-check rev3-spare-reach
rev3-scan-sim:
	$(MAKE) --no-print-directory $(REV3_CHECK_VARS) scan-sim
rev3-four-state:
	$(MAKE) --no-print-directory $(REV3_CHECK_VARS) four-state
rev3-flat-timing:
	$(MAKE) --no-print-directory $(REV3_CHECK_VARS) flat-timing
rev3-targets-check:
	$(MAKE) --no-print-directory $(REV3_CHECK_VARS) targets-check

# Release 1.0's synthesized netlist against release 3.0's placement must fail.
.PHONY: rev3-targets-netlist-bad
rev3-targets-netlist-bad:
	mkdir -p $(BUILD)/checks_rev3
	! $(MAKE) --no-print-directory $(REV3_CHECK_VARS) TARGETS_SECTOR_NETLIST=$(SECTOR_NETLIST) targets-check \
	  > $(BUILD)/checks_rev3/targets_netlist_bad.txt 2>&1
	grep "^FAIL  mor_sector: the synthesized netlist's 2297 registers and clock gates are the placed DEF's (8 not placed" \
	  $(BUILD)/checks_rev3/targets_netlist_bad.txt
	@echo "rev3-targets-netlist-bad: the check failed on release 1.0's netlist, as it must"
rev3-spare-reach:
	$(MAKE) --no-print-directory $(REV3_REACH_VARS) spare-reach

# the same checks on the release 4.0 top around release 3.0's partition
REV4_CHECK_VARS := CHECK_STAGE=final CHECKS=$(BUILD)/checks_rev4 CHECK_TOP_RESULTS=$(REV4_FINAL) \
  CHECK_SECTOR_NETLIST=$(REV3_SECTOR_FINAL)/6_final.v FLAT_SECTOR_SPEF=$(REV3_SECTOR_FINAL)/6_final_SPEED.spef \
  SCAN_SECTOR_CHAINS=$(REV3_BASE_SECTOR)/scan_chains.txt \
  TARGETS_SECTOR_DEF=$(REV3_SECTOR_FINAL)/6_final.def SIGNOFF_SECTOR_REPORT=$(BUILD)/signoff/mor_sector_rev3/report.json \
  TARGETS_SECTOR_NETLIST=$(REV3)/mor_sector/synth/mor_sector.v TARGETS_SECTOR_PLACED_DEF=$(REV3_BASE_SECTOR)/3_place.def \
  TARGETS_SECTOR_LEF=$(REV3_SECTOR_VIEWS)/mor_sector.lef \
  SIGNOFF_TOP_REPORT=$(BUILD)/signoff/mor_top_rev4/report.json \
  TARGETS_OPTIONS="--west-strip $(REV4_WEST_STRIP) --open-utilization rev3-start-utilization"
REV4_REACH_VARS := CHECKS=$(BUILD)/checks_rev4 REACH_SECTOR_DEF=$(REV3_SECTOR_FINAL)/6_final.def \
  REACH_SECTOR_SPEF=$(REV3_SECTOR_FINAL)/6_final_slow.spef REACH_TOP_DEF=$(REV4_FINAL)/6_final.def \
  REACH_TOP_SPEF=$(REV4_FINAL)/6_final_slow.spef REACH_TOP_LEFS="$(SRAM_LEF) $(REV3_SECTOR_VIEWS)/mor_sector.lef"

.PHONY: rev4-scan-sim rev4-four-state rev4-flat-timing rev4-targets-check rev4-spare-reach
rev4-scan-sim:
	$(MAKE) --no-print-directory $(REV4_CHECK_VARS) scan-sim
rev4-four-state:
	$(MAKE) --no-print-directory $(REV4_CHECK_VARS) four-state
rev4-flat-timing:
	$(MAKE) --no-print-directory $(REV4_CHECK_VARS) flat-timing
rev4-targets-check:
	$(MAKE) --no-print-directory $(REV4_CHECK_VARS) targets-check
rev4-spare-reach:
	$(MAKE) --no-print-directory $(REV4_REACH_VARS) spare-reach
