include = "signoff/mor_sector.limits.toml"
design = "designs/mor_sector_eco2.json"

[files]
synth = "build/mor_sector_eco2/synth/mor_sector.v"
def = "build/mor_sector_rev2_metal/final/6_final.def"
gds = "build/mor_sector_rev2_metal/final/6_final.gds"

# Release 1.1 made in metal on the first database of the base-layer
# revision, which adds spare clusters and keeps every older cell in place.
# The change is wired from those spares in metal and vias only, so every
# cell of that database stays where it is, fill included.
[frozen]
start = "build/mor_sector_rev2/spares/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a survivor with station pattern 0000 gives no result from release 1.1, made in metal on the spare gates of the revision's first database"

# the change's own targets
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

[[goal]]
figure = "cells_added"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/mor_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mor_sector.shift.sdc"]

# partition budgets: the link reaches the west pins by 6.5 ns, and the top's
# cycle 8 to the SRAM pins starts at the east pins
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "in_*"
input_ns = [0.0, 7.0]

[[timing.port]]
name = "thr_*"
input_ns = [0.0, 7.0]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after global placement"

# the top's SRAMs stand in the bench around the partition
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
