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
# Leaf order of the chains: a hop captured a ps later than it is launched
# weighs as much as this many microns of hop. r19's chains in leaf order by
# location alone kept 800 routed hold cells on 579 of the 991 hops that
# pass between leaves.
set scan_skew_weight 20
