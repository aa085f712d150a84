source tools/top_layout.tcl
source flow/ofe_top/steps.tcl
set routed_hold_margin 10
set routed_setup_margin 10
set folder $::env(STAGE_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $folder/route.drc.rpt

# Hold is repaired on extracted wires too, down to a smaller margin. Setup
# gets a margin there: r13's prior stream inputs met setup by 0.9 ps with both
# corners loaded and missed by 3.5 ps at the slow corner alone.
set copy_clocks [get_pins u_strip*/clk]
set_clock_uncertainty -hold $copy_hold_uncertainty $copy_clocks
# the functional constraints' own hold uncertainty, to which the margin adds
set functional_hold_uncertainty 8
set copy_outputs [get_pins -filter "direction == output" u_strip*/*]
set copy_load_clocks [register_clocks_behind $copy_outputs]
puts "route: [llength $copy_load_clocks] registers behind the copies' outputs get $copy_output_hold_uncertainty ps more hold margin"
set_clock_uncertainty -hold [expr {$functional_hold_uncertainty + $copy_output_hold_uncertainty}] $copy_load_clocks
# The memories have one typical view for all corners, and their write data
# bound hold at FF in 1.0 (sign-off +5.7 ps, flat timing +5.9 ps) and in
# r26 (the flow's +3.9 ps): their clock pins get more margin here too.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {$functional_hold_uncertainty + $memory_routed_hold_uncertainty}] $memory_clocks
hold_margin_between_clocks $crossing_hold_uncertainty
# Registers behind the data input ports are repaired for setup with more
# margin. In the record run of 1.1 sign-off read the prior stream's inputs
# of r27 at -0.3 ps at SS, where the flow read +11.0 ps: its port reference
# register stood 7.3 ps later in the clock tree (the register nearest the
# mean arrival, chosen on its own extraction) and the port's wire read 6 ps
# slower. Sizing these paths in the capture stage instead (r28) sped up a
# launch flop and broke hold at FF on a scan hop, which that stage, at SS
# alone, does not see; this repair times both corners.
set functional_setup_uncertainty 28
set input_clocks [register_clocks_behind [all_inputs -no_clocks]]
puts "route: [llength $input_clocks] registers behind the data inputs get $input_setup_uncertainty ps more setup margin"
set_clock_uncertainty -setup [expr {$functional_setup_uncertainty + $input_setup_uncertainty}] $input_clocks
# One call repairs setup and hold, so the delay cells are open to both.
with_hold_cells $hold_cells {
    repair_routed_top $routed_setup_margin $routed_hold_margin $folder/route.drc.rpt
}
unset_clock_uncertainty -hold $copy_clocks
unset_clock_uncertainty -hold $copy_load_clocks
unset_clock_uncertainty -hold $memory_clocks
unset_clock_uncertainty -setup $input_clocks
drop_margin_between_clocks

# The repair on extracted wires buffers more head and tail flops' data inputs
# alone. Their scan inputs move too, and the touched nets are routed again.
global_route -start_incremental
foreach net [lsort -unique [join_scan_hop_inputs]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $folder/route.drc.rpt
check_placement -verbose

# Extraction drops the router's patches, so the layout is saved before it.
save_stage route
set stage_saved 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/route.spef
read_parasitics $folder/route.spef
write_timing_reports route
