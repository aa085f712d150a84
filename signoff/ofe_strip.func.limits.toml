# Static drop in functional mode: each copy's share of 2.4% at the workload's power.
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 0.4

[power]
corner = "SS"                      # the 19 mV figure is 3% of 0.63 V
mode = "func"
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "ir_drop_mv"
max = 2.5
