# steps that take the place-and-route tool's own commands and options

# Estimates follow the extraction rules rather than the wire values alone.
proc estimate_as_extracted {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Without a bound the tree builder spends skew on timing, and the registers
# at the ports drift from the mean arrival that their budgets count from.
proc build_clock_tree {root_buffer buffers skew_limit} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $skew_limit
}

# repair on extracted wires, then route the changes and extract again
proc repair_routed_hold {margin drc_report} {
    repair_routed_timing -hold_margin $margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -output_drc $drc_report]
}

# The memory has no layout of its own, so its cell stays empty.
proc write_layout {file} {
    set platform $::env(PLATFORM_DIR)
    write_gds -tech $platform/KLayout/asap7.lyt \
        -cells [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}] \
        -allow_empty {fakeram_256x128} \
        $file
}
