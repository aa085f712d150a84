set_routing_layers -signal $min_routing_layer-$max_routing_layer

if {$stage eq "global"} {
    global_placement -timing_driven -density 0.55
    scan_stitch $chain_count "scan_in\[%d\]" "scan_out\[%d\]" u_scan_hop* *stage1*
    global_placement -incremental -timing_driven -density 0.55
    check_constraints

    # lockup latches added by the stitch join the supply nets
    global_connect

    # legal cells, so that the placement and the supply connections can be judged
    detailed_placement
    check_placement -verbose
    check_macros
    check_power -dont_require_terminals
    estimate_parasitics -placement
    write_timing_reports global
} else {
    estimate_parasitics -placement
    repair_design
    estimate_parasitics -placement
    write_timing_reports design_repaired
    repair_timing -setup
    detailed_placement
    improve_placement
    check_placement -verbose
    check_macros
    check_power -dont_require_terminals
    estimate_parasitics -placement
    write_timing_reports detailed
}
