# Static drop in scan shift at the average power of all four phases: 3% (19 mV),
# of which the top holds 2.5% and each copy 0.5%.
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 2.5

[power]
corner = "SS"                      # the 19 mV figure is 3% of 0.63 V
mode = "shift"
macro_mw.fakeram_256x128 = 0.3

[[goal]]
figure = "ir_drop_mv"
max = 15.8
