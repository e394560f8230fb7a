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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after global placement"
