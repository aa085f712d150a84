set design ofe_strip
set sdc constraints/ofe_strip.func.sdc

set min_routing_layer M2
set max_routing_layer M6
set chain_count 7
set utilization 0.52
