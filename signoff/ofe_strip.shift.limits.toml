# Static drop in scan shift: each copy's share of 3%.
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 0.5

[power]
corner = "SS"                      # the 19 mV figure is 3% of 0.63 V
mode = "shift"
macro_mw.fakeram_256x128 = 0.3

[[goal]]
figure = "ir_drop_mv"
max = 3.1
