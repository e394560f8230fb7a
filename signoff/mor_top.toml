include = "signoff/mor_top.limits.toml"
design = "design.json"

[files]
synth = "build/mor_top/synth/mor_top.v"
def = "build/mor_top/flow/results/sky130hd/mor_top/base/6_final.def"
gds = "build/mor_top/flow/results/sky130hd/mor_top/base/6_final.gds"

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

[[macro]]
name = "mor_sector"
lef = "build/mor_sector/views/mor_sector.lef"
gds = "build/mor_sector/flow/results/sky130hd/mor_sector/base/6_final.gds"
lib = { slow = "build/mor_sector/views/mor_sector_slow.lib", typical = "build/mor_sector/views/mor_sector_typical.lib", fast = "build/mor_sector/views/mor_sector_fast.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after global placement"

# The macro's Liberty gives its address and mask pins a 0.04 ns transition
# limit that no cell of the kit meets at ss (buf_16 gives 0.046 ns into 7 fF).
[[timing.macro_pin]]
name = ["u_lookup*.u_sram_*.u_macro/addr0*", "u_lookup*.u_sram_*.u_macro/addr1*", "u_lookup*.u_sram_*.u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns limit on address and mask pins is met by no kit cell at ss; these 168 pins are held to the SDC's 0.75 ns design limit and driven by strong buffers"
