# Static drop in functional mode. 3% at 1.25 times the workload's power is 2.4% at
# the workload's power, of which the top holds 2.0% and each copy 0.4%.
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 2.0

[power]
corner = "SS"                      # the 19 mV figure is 3% of 0.63 V
mode = "func"
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "ir_drop_mv"
max = 12.6
