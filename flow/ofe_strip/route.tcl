set folder $::env(STAGE_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $folder/route.drc.rpt

# Hold reads a few ps worse on extracted wires than on estimates, so it is
# repaired there too, at both corners.
with_hold_cells $hold_cells {
    repair_routed_hold $routed_hold_margin $folder/route.drc.rpt
}
check_placement -verbose
check_port_buffers
check_scan_chains $chain_count
report_scan_hops route

# Extraction drops the router's patches, so the layout is saved before it.
save_stage route
set stage_saved 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/route.spef
read_parasitics $folder/route.spef
write_timing_reports route
