create_clock -name core_clk -period 943 [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk}]

# functional mode: copies run on clk and scan multiplexers select their data inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axil_clk scan_clk*}]

set core_clock core_clk
set axil_clock axil_clk
set test_clock core_clk
# The tester holds the test pins static in this mode and gets half the
# period outside, so that any path from them still closes.
set test_delay 472
set test_inputs [get_ports {scan_in* test_mode scan_en scan_clk*}]
source [file join [file dirname [info script]] ofe_top.ports.sdc]

# Both resets enter two-flop synchronizers and may change at any time. They
# are timed from the clock of their synchronizer only to keep every input
# constrained; the bound replaces that check and keeps the wire to the first
# stage short.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axil -max 0 [get_ports axil_rst_n]
set_input_delay {*}$axil -min 0 [get_ports axil_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1886 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
