# mor_sector ECO: folders, the comparison of the netlists and the record

ECO_SECTOR := $(BUILD)/mor_sector_eco
ECO_SECTOR_NETLIST := $(ECO_SECTOR)/synth/mor_sector.v
ECO_SECTOR_CONES := $(ECO_SECTOR)/cones
ECO_SECTOR_FLOW := $(ECO_SECTOR)/flow
ECO_SECTOR_STEPS := $(ECO_SECTOR_FLOW)/results/sky130hd/mor_sector/base
ECO_SECTOR_LOGS := $(ECO_SECTOR_FLOW)/logs/sky130hd/mor_sector/base
ECO_SECTOR_FINAL := $(ECO_SECTOR)/final
ECO_SECTOR_VIEWS := $(ECO_SECTOR)/views
ECO_SECTOR_TIMING := $(ECO_SECTOR)/final_timing
ECO_SECTOR_START_TIMING := $(ECO_SECTOR)/start_timing
ECO_SECTOR_ROUTE_TIMING := $(ECO_SECTOR)/route_timing
ECO_SECTOR_RECORD := $(ECO_SECTOR)/record.txt
ECO_SECTOR_START := $(SECTOR_RESULTS)/6_final.odb

# Registers whose next state differs, and their new cones. The plan puts the
# change in the 28 rank registers and nowhere else.
$(ECO_SECTOR_CONES)/patch.txt: $(ECO_SECTOR_NETLIST) $(SECTOR_FINAL_NETLIST) flow/mor_sector_eco/cones.py
	mkdir -p $(@D)
	python3 flow/mor_sector_eco/cones.py --liberty $(SLOW_LIB) --top mor_sector \
	  --old $(SECTOR_FINAL_NETLIST) --new $(ECO_SECTOR_NETLIST) --hold scan_en=0 --skip 'scan_out*' \
	  --expect 'c2_outranks*' --expect-count 28 --patch $@ --report $(@D)/report.txt

.PHONY: eco-sector-cones
eco-sector-cones: $(ECO_SECTOR_CONES)/patch.txt

# record of the change
$(ECO_SECTOR_RECORD): $(ECO_SECTOR_FINAL)/6_final.def $(ECO_SECTOR_TIMING)/summary.txt \
    $(ECO_SECTOR_START_TIMING)/summary.txt flow/mor_sector_eco/record.py
	python3 flow/mor_sector_eco/record.py --start-def $(SECTOR_FINAL_DEF) --final-def $(ECO_SECTOR_FINAL)/6_final.def \
	  --start-timing $(ECO_SECTOR_START_TIMING) --final-timing $(ECO_SECTOR_TIMING) \
	  --cells $(addprefix $(ECO_SECTOR_STEPS)/,1_edit.cells 2_repair.cells 5_repair.cells) \
	  --cones $(ECO_SECTOR_CONES)/report.txt --out $@

.PHONY: eco-sector-record
eco-sector-record: $(ECO_SECTOR_RECORD)

# The frozen netlist taken as the new one changes no register, and the
# comparison must fail on it.
.PHONY: eco-sector-cones-bad
eco-sector-cones-bad:
	$(call need,$(SECTOR_NETLIST) $(SECTOR_FINAL_NETLIST))
	mkdir -p $(ECO_SECTOR)/cones_bad
	! python3 flow/mor_sector_eco/cones.py --liberty $(SLOW_LIB) --top mor_sector \
	  --old $(SECTOR_FINAL_NETLIST) --new $(SECTOR_NETLIST) --hold scan_en=0 --skip 'scan_out*' \
	  --expect 'c2_outranks*' --expect-count 28 --patch $(ECO_SECTOR)/cones_bad/patch.txt \
	  --report $(ECO_SECTOR)/cones_bad/report.txt > $(ECO_SECTOR)/cones_bad/out.txt 2>&1
	grep -q "^cones: 0 changed endpoints, 28 expected" $(ECO_SECTOR)/cones_bad/out.txt
	@echo "eco-sector-cones-bad: the comparison failed on the bad case, as it must"
