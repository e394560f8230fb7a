# Settings of a small block for the failing case of check_floorplan.py
export DIE_AREA = 0 0 40.48 21.76
export CORE_AREA = 5.52 5.44 34.96 16.32
export MAX_ROUTING_LAYER = met4
export MOR_START_UTILIZATION = 48
export MOR_UTILIZATION_TOLERANCE = 1.5
export MOR_ASPECT = 2.0
export MOR_CORE_MARGIN = 5.52 5.44
export MOR_PIN_LAYER = met3
export MOR_PINS_WEST = clk in scan_en scan_in*
export MOR_PINS_EAST = out scan_out*
export MOR_SUPPLY_PIN_LAYER = met4
export MOR_SCAN_CHAINS = 1
