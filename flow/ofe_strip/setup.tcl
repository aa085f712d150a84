set design ofe_strip
set sdc constraints/ofe_strip.func.sdc

set min_routing_layer M2
set max_routing_layer M6
set chain_count 7
set port_buffer BUFx4_ASAP7_75t_R
set utilization 0.52
set clock_skew_limit 30
set clock_buffer_strap_distance 2.7
set hold_margin 10
set routed_hold_margin 10
