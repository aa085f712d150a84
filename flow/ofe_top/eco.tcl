set folder $::env(STAGE_DIR)

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# slew on the test pins' trees
#
# Case analysis holds scan_en and test_mode constant, so no repair before
# this one sees the slew on their trees. In r15 a BUFx2 behind scan_en drove
# 32 scan-enable pins of the prior distributor at 0.455 ns against 0.32 ns.
# The case analysis is lifted here and those nets are repaired on extracted
# wires; the cells that the repair adds or the legalizer moves are routed
# again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/eco_input.spef
read_parasitics $folder/eco_input.spef
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
report_check_types -max_slew -max_capacitance -violators > $folder/eco.before.rpt

set places {}
foreach inst [[block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets routed again"

global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $folder/eco.drc.rpt
check_placement -verbose
global_connect
check_power -dont_require_terminals

# Extraction drops the router's patches, so the layout is saved before it.
save_stage eco
set stage_saved 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/eco.spef
read_parasitics $folder/eco.spef
report_check_types -max_slew -max_capacitance -violators > $folder/eco.after.rpt
set_case_analysis 0 $test_pins
write_timing_reports eco
