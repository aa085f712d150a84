set design ofe_top
set sdc constraints/ofe_top.func.sdc

set min_routing_layer M2
set max_routing_layer M7
set chain_count 4
