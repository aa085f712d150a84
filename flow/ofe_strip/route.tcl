set folder $::env(STAGE_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $folder/route.drc.rpt -droute_time_limit $route_time_limit

# Estimates put the tree at twice its extracted latency, so the registers
# by the ports miss hold once extracted: repair on extracted wires.
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $folder/route.drc.rpt -droute_time_limit $route_time_limit]
check_placement -verbose

# Extraction drops the router's patches, so the layout is saved before it.
save_stage route
set stage_saved 1
extract_parasitics -ext_model_file $rules
write_timing_reports route
