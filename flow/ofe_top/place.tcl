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

    # port buffers
    #
    # A data input that meets logic, or more than one pin, gets a buffer of
    # its own; one that meets a single register or buffer is left as it is.
    # r13's axil_rst_n met its two synchronizer flops and the reset root
    # directly. Setup repair took out such buffers on timed ports, so they
    # are kept from it. The shift clocks are left to their trees.
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[string match scan_clk* $name]} continue
        set net [[[block] findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        set pins [$net getITerms]
        if {[llength $pins] == 0} continue
        set master [[[lindex $pins 0] getInst] getMaster]
        if {[llength $pins] == 1 && [$master isSequential]} continue
        # A buffer that repair left on the port serves as its port buffer
        # and is kept from later repair too: in r27 setup repair took out
        # m_post_tready's, and the port met two gates at sign-off.
        if {[llength $pins] == 1 && [string match BUF* [$master getName]]} {
            set_dont_touch [[lindex $pins 0] getInst]
            continue
        }
        set label [regsub -all {[^A-Za-z0-9_]} $name _]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${label}_buffer -net_name ${label}_buffered]
        set_dont_touch $buffer
        puts "ports: $name buffered"
    }

    # The scan_en tree's last pins came within 1.5% of the slew limit on
    # placement estimates and 1.3% over it on routed wires (r14), where case
    # analysis keeps the later repairs from seeing them.
    repair_design -slew_margin 10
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
