include = ["signoff/ofe_strip.limits.toml", "signoff/ofe_strip.$ir.limits.toml", "signoff/ofe_strip.sources.toml", "signoff/workload.$ir.toml"]
name = "ofe_strip-$ir"
design = "designs/ofe_strip.json"

[vars]
ir = "func"

[files]
synth = "build/ofe_strip/synth/ofe_strip.v"
def = "build/ofe_strip/final/ofe_strip.def"
gds = "build/ofe_strip/final/ofe_strip.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Every partition port is registered next to its pin on both sides of the
# boundary; the top's wire to its own register takes 60% of the period
# (constraints/ofe_strip.ports.sdc gives the reason in full).
[[timing.port]]
name = ["pix_*", "prior_*", "post_*", "xl_*", "xr_*", "cfg_*", "stat_*", "strip_index*", "rst_n", "scan_*"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[allow]]
what = "unread_input"
names = ["pix_eol", "prior_sof", "prior_eol"]
reason = "the partition counts rows and walks by the frame height register, so the row and walk markers of the plan's port list carry nothing it needs"

[[allow]]
what = "unread_input"
names = ["xl_rx_data[40]", "xl_rx_data[41]", "xr_rx_data[40]", "xr_rx_data[41]"]
reason = "a neighbour's entry lies within 8 blocks of the shared boundary, so the receiver takes its window block from the low 8 bits of the destination column"

[[mode]]
name = "func"
sdc = ["constraints/ofe_strip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_strip.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ofe_strip.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"
