set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memory has a typical view only, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]
set axil [at_mean_arrival $axil_clock]
set test [at_mean_arrival $test_clock]

# prior-field stream
set inputs [get_ports {s_prior_tdata* s_prior_tvalid s_prior_tlast s_prior_tuser}]
set_input_delay {*}$core -max 613 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 613 [get_ports s_prior_tready]
set_output_delay {*}$core -min 0 [get_ports s_prior_tready]

# pixel stream
set inputs [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$core -max 425 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 425 [get_ports s_pix_tready]
set_output_delay {*}$core -min 0 [get_ports s_pix_tready]

# posterior stream
set outputs [get_ports {m_post_tdata* m_post_tvalid m_post_tlast m_post_tuser}]
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 470 [get_ports m_post_tready]
set_input_delay {*}$core -min 0 [get_ports m_post_tready]

# register interface
set inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$axil -max 940 $inputs
set_input_delay {*}$axil -min 0 $inputs
set_output_delay {*}$axil -max 940 $outputs
set_output_delay {*}$axil -min 0 $outputs

# test pins
set_input_delay {*}$test -max $test_delay $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max $test_delay [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]
