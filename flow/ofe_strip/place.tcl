set_routing_layers -signal $min_routing_layer-$max_routing_layer

if {$stage eq "global"} {
    global_placement -timing_driven -density 0.55
    scan_stitch $chain_count "scan_in\[%d\]" "scan_out\[%d\]"
    global_placement -incremental -timing_driven -density 0.55
    check_constraints

    # lockup latches added by the stitch join the supply nets
    global_connect

    # legal cells, so that the placement and the supply connections can be judged
    detailed_placement
    check_placement -verbose
    check_macros
    check_power
    estimate_parasitics -placement
    write_timing_reports global
} else {
    estimate_parasitics -placement

    # port buffers
    #
    # buffer_ports passes by the inputs under case analysis, such as scan_en,
    # which get a buffer of their own here. The clock port is left to the tree.
    buffer_ports -inputs -outputs
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set net [[[block] findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        set pins [$net getITerms]
        if {[llength $pins] == 0} continue
        set master [[[lindex $pins 0] getInst] getMaster]
        if {[llength $pins] == 1 && [string match BUF* [$master getName]]} continue
        set label [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${label}_buffer -net_name ${label}_buffered
    }
    check_port_buffers

    repair_design
    estimate_parasitics -placement
    write_timing_reports design_repaired
    repair_timing -setup
    detailed_placement
    improve_placement
    check_placement -verbose
    check_macros
    check_power
    check_port_buffers
    estimate_parasitics -placement
    write_timing_reports detailed
}
