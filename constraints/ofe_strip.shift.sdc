create_clock -name shift_clk -period 5000 -waveform {0 2500} [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set port_clock shift_clk
source [file join [file dirname [info script]] ofe_strip.ports.sdc]
