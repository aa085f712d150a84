estimate_as_extracted
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_reports grt
