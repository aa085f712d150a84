include = ["signoff/ofe_top.limits.toml", "signoff/ofe_top.$ir.limits.toml"]
name = "ofe_top-$ir"
design = "designs/ofe_top.json"

[vars]
ir = "func"

[files]
synth = "build/ofe_top/synth/ofe_top.v"
def = "build/ofe_top/final/ofe_top.def"
gds = "build/ofe_top/final/ofe_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "ofe_strip"
lef = "build/ofe_strip/views/ofe_strip.lef"
gds = "build/ofe_strip/final/ofe_strip.gds"
lib = { slow = "build/ofe_strip/views/ofe_strip_SS.lib", fast = "build/ofe_strip/views/ofe_strip_FF.lib", typical = "build/ofe_strip/views/ofe_strip_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ofe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ofe_top.capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"
