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
# The library's delay cells, let in for hold repair alone (with_hold_cells).
# The slowest threshold gives the most delay for its area and leaks least.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Leaf order of the chains: "tree" walks the clock tree depth first, so
# that consecutive flops share as much of the tree as they can; "location"
# takes the leaves by place.
set scan_chain_order tree
