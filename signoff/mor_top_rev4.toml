include = "signoff/mor_top.limits.toml"
design = "designs/mor_top_rev3.json"

# the top holds four partitions and eight SRAMs on a 2 mm die
patience = 3

[files]
synth = "build/mor_rev3/mor_top/synth/mor_top.v"
def = "build/mor_top_rev4/final/6_final.def"
gds = "build/mor_top_rev4/final/6_final.gds"

# Release 4.0 lays release 3.0's top out again in a smaller outline, from
# release 3.0's synthesized netlist and around release 3.0's partition. Its
# ports, and the edge and order of every pin, are release 3.0's.
[frozen]
start = "build/mor_top_rev3/final/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 4.0 is an area recovery of the top: release 3.0's function and partition in an outline at most 85% of release 3.0's, with the pins on the same edges in the same order"

# the change's own targets
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

# the die at most 85% of release 3.0's 4,730,000 um2
[[goal]]
figure = "die_area_um2"
max = 4020500

# the top's own cells at most release 3.0's 9.381 mW on the workload
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 9.381

[[mode]]
name = "func"
sdc = ["constraints/mor_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mor_top.shift.sdc"]

# the port budgets in shift mode are those of the functional mode
[[timing.port]]
name = "sl*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# scan ports in both modes: chains 0 to 10 take the link and result budgets
# of clk, chain 11 the register port's budgets of cfg_clk
[[timing.port]]
name = "scan_in[11]"
input_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_out[11]"
output_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.6]

[[macro]]
name = "mor_sector"
lef = "build/mor_sector_rev3/views/mor_sector.lef"
gds = "build/mor_sector_rev3/final/6_final.gds"
lib = { slow = "build/mor_sector_rev3/views/mor_sector_slow.lib", typical = "build/mor_sector_rev3/views/mor_sector_typical.lib", fast = "build/mor_sector_rev3/views/mor_sector_fast.lib" }
report = "build/signoff/mor_sector_rev3/report.json"

# The layout was made with a run-time copy of the kit's LEF that gives each
# input a gate area, so that antenna repair covers the nets into the SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/mor_top/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[inserted]]
hold = { scan_en = 0, "u_sector*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after global placement, through the partitions' scan inputs, which the RTL ties low and which with scan_en low feed no flop's data"

# The macro's Liberty gives its address and mask pins a 0.04 ns transition
# limit that no cell of the kit meets at ss (buf_16 gives 0.046 ns into 7 fF).
[[timing.macro_pin]]
name = ["u_lookup*.u_sram_*.u_macro/addr0*", "u_lookup*.u_sram_*.u_macro/addr1*", "u_lookup*.u_sram_*.u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns limit on address and mask pins is met by no kit cell at ss; these 168 pins are held to the SDC's 0.75 ns design limit and driven by strong buffers"

# register port handshake: the request level into clk and the done level
# back into cfg_clk, each through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_cfg_core.done_level"]
reason = "the register port's four-phase handshake levels, each held until the other side answers"

# held request and read data
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.held_we"]
to = ["u_cfg_core.access_addr", "u_cfg_core.access_wdata", "u_cfg_core.access_we"]
reason = "held stable from the request level's rise until the done level has returned; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.read_data"]
to = ["u_cfg_port.cfg_rdata"]
reason = "loaded before the done level rises and held until the request falls; cfg_rdata loads it only on the synchronized done level"

# resets, released through synchronizers of their own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through the clk synchronizer u_core_reset and, for the port's side, the cfg_clk synchronizer u_cfg_port.u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the register port reset, released through the cfg_clk synchronizer u_cfg_port.u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and both resets are held inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the registers use write data bits 10:0 only (THRESH 10:0, CTRL 0, STATUS 2:1, TABLE 7:0); the port is 32 bits wide by the specification"
