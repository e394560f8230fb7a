# Muon overlap resolver, top level: the specification's targets
kind = "block"
kit = "sky130hd"

# planned size of the top's own logic, partitions excluded
cells = 28000

[limits]
# the 3% static drop per rail is shared: 2% at the top, 1% inside each sector partition
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# SRAM power for IR analysis
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

# core clock, 80.16 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

# register port clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# sector links, west edge
[[timing.port]]
name = "sl*"
modes = ["func"]
input_ns = [0.0, 5.0]

# results, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 5.6]

# register port, north edge, against cfg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# one crossing every two cycles, from the workload run's FIGURE cycles_per_crossing
[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

# first input beat to first output beat, from the workload run's FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

# outline at RTL freeze: 2,200 x 2,150 um
[[goal]]
figure = "die_area_um2"
max = 4730000
