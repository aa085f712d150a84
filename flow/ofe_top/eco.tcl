source flow/ofe_top/steps.tcl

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
# The case analysis is lifted here and the design is checked on extracted
# wires against 90% of the cells' 320 ps slew limit.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/eco_input.spef
read_parasitics $folder/eco_input.spef
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
set_max_transition 288 [current_design]
report_check_types -max_slew -max_capacitance -violators > $folder/eco.before.rpt
set report [open $folder/eco.before.rpt]
set violations [regexp -all {VIOLATED} [read $report]]
close $report
puts "eco: $violations slew or capacitance checks over 90% of their limit"

# The repair runs only on a violation. It also sharpens every net into or
# over the copies and buffers long wires: in r17, with nothing to repair, it
# changed 1,032 nets and put a BUFx2 on the path from the shadow registers to
# copy 3, which lost 20 ps of setup. The cells that the repair adds or the
# legalizer moves are routed again.
if {$violations > 0} {
    set places {}
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    repair_design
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
}
set_max_transition 320 [current_design]

# Extraction drops the router's patches, so the layout is saved before it.
save_stage eco
set stage_saved 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/eco.spef
read_parasitics $folder/eco.spef
report_check_types -max_slew -max_capacitance -violators > $folder/eco.after.rpt
set_case_analysis 0 $test_pins
write_timing_reports eco
