include = ["signoff/ofe_top.limits.toml", "signoff/ofe_top.$ir.limits.toml", "signoff/ofe_top.sources.toml", "signoff/workload.$ir.toml"]
name = "ofe_top-$ir"
design = "designs/ofe_top.json"

# drc on the merged top took 84 minutes on its own (r16, 504 windows), and a
# whole run shares the cores with every other check, so each tool gets four
# times its usual time-out
patience = 4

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
lef = "build/ofe_strip/final/views/ofe_strip.lef"
gds = "build/ofe_strip/final/ofe_strip.gds"
lib = { slow = "build/ofe_strip/final/views/ofe_strip_SS.lib", fast = "build/ofe_strip/final/views/ofe_strip_FF.lib", typical = "build/ofe_strip/final/views/ofe_strip_TT.lib" }
# Each top variant reads the partition's run of the same variant, from the
# same make signoff: the levels check judges that run, and each copy draws
# that run's power in the top's power and drop. make signoff runs the
# partition first; scripts/check_levels.py then checks which report each
# top variant read.
report = "build/signoff/ofe_strip-$ir/report.json"

# Port budgets the limits leave to the project. In shift the streams and the
# register port keep their functional budgets, on the shift clocks.
[[timing.port]]
name = ["s_prior_*"]
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["s_pix_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_post_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# the tester's scan pins and the core reset get 2 ns of the 5 ns shift cycle
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["axil_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

# test pins are static outside shift (case analysis); the tester gets half
# the period, and in capture it drives the resets past their synchronizers
[[timing.port]]
name = ["scan_clk*", "scan_in*", "scan_en", "test_mode", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["rst_n"]
modes = ["capture"]
input_ns = [0.0, 0.472]

[[timing.port]]
name = ["axil_rst_n"]
modes = ["capture"]
input_ns = [0.0, 0.943]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a top chain passes from core_clk registers to axil_clk registers, so that shift holds across the two trees"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every register access completes with an OKAY response (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "the widest writable register field is 19 bits (bits 18:0), so write data above bit 18 and the strobe of byte 3 are not stored"

[[allow]]
what = "unread_input"
names = ["s_pix_tlast", "s_prior_tlast"]
reason = "the block counts beats by the frame height register and does not check tlast on its input streams (doc/interface.rst)"

# Both resets are asynchronous at the pins. In test mode they bypass their
# synchronizers and drive the reset trees from the tester, which times them
# as inputs.
[[crossing]]
scheme = "other"
from = ["axil_rst_n"]
to = ["u_reset.axil_root"]
modes = ["func"]
reason = "test-mode bypass of the register reset's synchronizer: synthesis built the select as one OA222 gate in which, with test_mode at 0, the raw reset's term is logically redundant and the root register takes the synchronizer's output alone; the structure still joins the pin to the gate"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_reset.u_axil_sync.stage1"]
modes = ["func"]
reason = "the register reset enters a two-flop synchronizer on axil_clk, whose output drives the register reset tree"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "the core reset enters a two-flop synchronizer on clk, whose output is stretched to four cycles and drives the core reset tree"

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
