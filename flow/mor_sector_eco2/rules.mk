# Release 1.1 ECO of the sector partition: folders, the choice of spares and
# the record

ECO2_SECTOR := $(BUILD)/mor_sector_eco2
ECO2_SECTOR_NETLIST := $(ECO2_SECTOR)/synth/mor_sector.v
ECO2_SECTOR_FLOW := $(ECO2_SECTOR)/flow
ECO2_SECTOR_STEPS := $(ECO2_SECTOR_FLOW)/results/sky130hd/mor_sector/base
ECO2_SECTOR_LOGS := $(ECO2_SECTOR_FLOW)/logs/sky130hd/mor_sector/base
ECO2_SECTOR_FINAL := $(ECO2_SECTOR)/final
ECO2_SECTOR_VIEWS := $(ECO2_SECTOR)/views
ECO2_SECTOR_TIMING := $(ECO2_SECTOR)/final_timing
ECO2_SECTOR_RECORD := $(ECO2_SECTOR)/record.txt
# the rank ECO's routed partition
ECO2_SECTOR_START := $(ECO_SECTOR_FINAL)/6_final.odb

$(ECO2_SECTOR)/map.txt: $(ECO2_SECTOR)/survey.txt flow/mor_sector_eco2/assign.py
	python3 flow/mor_sector_eco2/assign.py --survey $< --map $@

.PHONY: eco2-sector-map
eco2-sector-map: $(ECO2_SECTOR)/map.txt
