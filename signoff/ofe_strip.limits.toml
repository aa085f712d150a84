# Rockport-OFE strip partition: the specification's targets.
kind = "block"
kit = "asap7"
cells = 54000                      # twice the partition's estimate of 27,000

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Outline at RTL freeze: 156.8 x 251.1 um, 1.6 tall to 1 wide at 52% utilization.
[[goal]]
figure = "die_area_um2"
max = 39400
