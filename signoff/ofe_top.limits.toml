# Rockport-OFE top level: the specification's targets.
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: core 1.06 GHz, AXI4-Lite divided by two, scan shift at 200 MHz in four phases.
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axil_clk"
modes = ["func", "capture"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# Port budgets, outside the block.
[[timing.port]]
name = ["s_prior_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["s_pix_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_post_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func", "capture"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["clk", "axil_clk", "scan_clk*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput on the sustained workload.
[[goal]]
figure = "bench_pixels_per_cycle"
min = 3.2

# Outline at RTL freeze: four copies of 156.8 x 251.1 um in a row with channels
# of 12 um at most, over the strip of top logic and memories (670.0 x 361.3 um).
[[goal]]
figure = "die_area_um2"
max = 242100
