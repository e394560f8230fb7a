# Simulator and layout tool command lines of the project's own checks. The
# root Makefile's block of checks includes this file.

CHECK_THREADS ?= 3
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

# A check bench in four-state logic on the kit's functional cell models and
# the SRAM model: $(1) bench module in scripts/, $(2) its folder (log and
# generated headers), $(3) design files, $(4) plusargs. It runs on one
# thread, so that a run repeats exactly.
check_sim = $(SIMULATOR) sim -DFUNCTIONAL -DUNIT_DELAY= +incdir+$(2) +incdir+scripts \
  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(3) scripts/$(1).sv \
  --top $(1) --seed 1 --threads 1 $(4) > $(2)/sim.log 2>&1

# Wire estimates of one placed level as SPEF, with its netlist: $(1) DEF,
# $(2) LEF files, $(3) Liberty files, $(4) path of the outputs without suffix
check_estimate = ESTIMATE_DEF=$(1) ESTIMATE_LEFS="$(2)" ESTIMATE_LIBS="$(3)" ESTIMATE_SPEF=$(4).spef \
  ESTIMATE_VERILOG=$(4).v $(LAYOUT) -exit -threads $(CHECK_THREADS) scripts/estimate_parasitics.tcl > $(4).log 2>&1
