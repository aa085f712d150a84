# top-level layout steps that take the place-and-route tool's own commands

# A tree on the given nets alone, which does not wait for the register tree:
# the copies' branch is timed against that tree by hand.
proc build_branch_trees {root_buffer buffers skew_limit nets} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $skew_limit \
        -no_tree_balance -clk_nets $nets
}

# The copies' own layouts are merged in as cells. The memory has no layout of
# its own, so its cell stays empty.
proc write_top_layout {file block_gds} {
    set platform $::env(PLATFORM_DIR)
    write_gds -tech $platform/KLayout/asap7.lyt \
        -cells [concat [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}] $block_gds] \
        -allow_empty {fakeram_256x128} \
        $file
}

# Routed repair with a setup margin: with both corners in one session the
# top's input ports read a few ps better than a session of the slow corner
# alone, as sign-off times them. Its setup repair keeps every buffer, since
# it sees no delay in the scan_en tree under case analysis.
proc repair_routed_top {setup_margin hold_margin drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_args [list -skip_buffer_removal] \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -output_drc $drc_report]
}

# clock pins of the registers whose data inputs the given pins reach
proc register_clocks_behind {from} {
    set ends [get_fanout -from $from -endpoints_only]
    return [get_pins -of_objects [get_cells -of_objects $ends] -filter "name == CLK"]
}

# Routed repair of setup by cell sizing alone, without hold repair or design
# rule repair: no buffer is added or removed, no gate cloned and no pin
# swapped, so the hold buffers stay and only the sized cells' nets and their
# neighbours are routed again.
proc repair_routed_setup_sizing {setup_margin drc_report} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold -skip_design -skip_layers \
        -repair_args [list -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap] \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -output_drc $drc_report]
}
