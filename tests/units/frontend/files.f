rtl/ofe_input_buffer.v
rtl/ofe_strip_ctrl.v
rtl/ofe_prevwin.v
rtl/ofe_linebuf.v
rtl/ofe_frontend.v
rtl/ofe_bilinear.v
rtl/ofe_tensor.v
rtl/ofe_sram_256x128.v
rtl/ofe_clock_gate.v
tests/units/frontend/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
tests/units/frontend/tb_frontend.v
