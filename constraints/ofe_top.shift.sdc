create_clock -name shift_clk0 -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name shift_axil_clk -period 5000 -waveform {0 2500} [get_ports axil_clk]
create_clock -name shift_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name shift_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name shift_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]
set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: copies 1 to 3 take their phase clocks, resets bypass their
# synchronizers and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axil_clk scan_clk*}]

# The scan pins reach the head and tail flops of each copy chain, which
# stand beside the copy, up to 500 um from the left edge. The tester takes
# 2 ns of the shift period and leaves 3 ns for that wire.
set core_clock shift_clk0
set axil_clock shift_axil_clk
set test_clock shift_clk0
set test_delay 2000
set test_inputs [get_ports {scan_in* test_mode scan_en rst_n}]
source [file join [file dirname [info script]] ofe_top.ports.sdc]
# the tester drives the register reset like the other test pins
set_input_delay {*}[at_mean_arrival $axil_clock] -max 2000 [get_ports axil_rst_n]
set_input_delay {*}[at_mean_arrival $axil_clock] -min 0 [get_ports axil_rst_n]
