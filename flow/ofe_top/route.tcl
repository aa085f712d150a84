source tools/top_layout.tcl
source flow/ofe_top/steps.tcl
set routed_hold_margin 10
set routed_setup_margin 10
set folder $::env(STAGE_DIR)
# the functional constraints' own uncertainties, to which the margins add
set functional_hold_uncertainty 8
set functional_setup_uncertainty 28
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $folder/route.drc.rpt

# The SDC set each port's reference register (at_mean_arrival) when this
# stage began, on wires not yet routed; sign-off sets it on its extraction
# of the routed layout. In r29 this stage counted core_clk's inputs from
# u_postmerge.out_data[100], behind the output stage's clock gate, whose
# clock arrives on routed wires 9.5 to 10.9 ps later at FF than the earliest
# register near the routed mean: sign-off read the prior stream's inputs at
# +1.3 ps at FF where the flow read +9.9 ps, and timed on routed wires with
# the SPEF read before the SDC the flow read +1.4 ps. The registers behind
# each clock's data inputs get the difference as more uncertainty, and
# setup a guard besides: sign-off's extraction read r30's worst prior input
# (pin_data[63]) 2.7 ps slower at SS than the flow's.
set input_setup_guard 5
set crossing_setup_uncertainty 10
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/route_input.spef
read_parasitics $folder/route_input.spef
set axil_inputs {}
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[string match s_axil_* [get_name $port]]} {
        lappend axil_inputs $port
    } else {
        lappend core_inputs $port
    }
}
set input_clocks {}
foreach {clock port ports} [list core_clk {s_prior_tdata[0]} $core_inputs axil_clk {s_axil_wdata[0]} $axil_inputs] {
    lassign [reference_spread $clock [port_reference $port] $reference_window FF SS] hold setup
    set pins [register_clocks_behind $ports]
    puts [format "route: %d registers behind the %s inputs get %.1f ps more hold and %.1f ps more setup margin" \
        [llength $pins] $clock $hold [expr {$setup + $input_setup_guard}]]
    set_clock_uncertainty -hold [expr {$functional_hold_uncertainty + $hold}] $pins
    set_clock_uncertainty -setup [expr {$functional_setup_uncertainty + $setup + $input_setup_guard}] $pins
    lappend input_clocks {*}$pins
}

# Hold is repaired on extracted wires too, down to a smaller margin. Setup
# gets a margin there: r13's prior stream inputs met setup by 0.9 ps with both
# corners loaded and missed by 3.5 ps at the slow corner alone.
set copy_clocks [get_pins u_strip*/clk]
set_clock_uncertainty -hold $copy_hold_uncertainty $copy_clocks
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
# Sign-off's extraction read r29's worst register path (u_regs.control[0]
# to u_frame.cfg_frame_height[5], from axil_clk into core_clk) 6.9 ps slower
# at SS than the flow's own (17.9 ps against 11.0 ps, both timed in one
# session at SS with the SPEF read before the SDC), and 1.0 held setup at SS
# by 12.9 ps: paths between the two clocks get more setup margin. With the
# margin raised for every path instead (r30), hold repair at the prior
# stream's inputs stopped one buffer short (sign-off +4.9 ps at FF).
setup_margin_between_clocks [expr {$functional_setup_uncertainty + $crossing_setup_uncertainty}]
# One call repairs setup and hold, so the delay cells are open to both.
with_hold_cells $hold_cells {
    repair_routed_top $routed_setup_margin $routed_hold_margin $folder/route.drc.rpt
}
unset_clock_uncertainty -hold $copy_clocks
unset_clock_uncertainty -hold $copy_load_clocks
unset_clock_uncertainty -hold $memory_clocks
unset_clock_uncertainty -setup $input_clocks
unset_clock_uncertainty -hold $input_clocks
drop_margin_between_clocks
drop_setup_margin_between_clocks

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
