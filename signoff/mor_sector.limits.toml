# Muon overlap resolver, sector partition: the specification's targets
kind = "block"
kit = "sky130hd"

# planned size of one sector partition
cells = 28000

[limits]
# the 3% static drop per rail is shared: 1% inside the partition, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# core clock, 80.16 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# outline at RTL freeze: 707.48 x 361.76 um, from 48% starting utilization at 2:1
[[goal]]
figure = "die_area_um2"
max = 255938
