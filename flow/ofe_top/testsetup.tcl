source flow/ofe_top/steps.tcl
source tools/top_layout.tcl

# Setup in the capture mode on routed wires, at the slow corner, after the
# ECO. This stage reads the capture constraints (setup.tcl). Capture times
# the reset pins against half the period, as the tester drives them past
# their synchronizers, while the functional constraints give rst_n a whole
# period from the pin. The hold buffers that the test-mode hold stage puts
# on the reset paths are timed for setup here alone: in r17 the path from
# rst_n through hold9132 and an AND3x1 at 102 ps of slew to the core reset's
# root register missed setup by 3.1 ps in flat timing at SS in capture
# (sign-off read +7.6 ps on its own extraction). The repair only sizes
# cells, so the hold buffers stay, and runs only where a path lies under
# the margin.
set folder $::env(STAGE_DIR)
set test_setup_margin 10

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/testsetup_input.spef
read_parasitics $folder/testsetup_input.spef
write_timing_reports testsetup_before

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
    error "testsetup: no path was timed for setup in capture"
}
set worst [get_property [lindex $paths 0] slack]
puts [format "testsetup: worst setup slack in capture at SS %.1f ps, margin %d ps" $worst $test_setup_margin]
if {$worst < $test_setup_margin} {
    set masters {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_routed_setup_sizing $test_setup_margin $folder/testsetup.drc.rpt
    set changed 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "testsetup: the repair added $name"
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts "testsetup: $name [dict get $masters $name] -> [[$inst getMaster] getName]"
            incr changed
        }
    }
    if {[llength [[block] getInsts]] != [dict size $masters]} {
        error "testsetup: the repair removed cells"
    }
    puts "testsetup: $changed cells sized"
    check_placement -verbose
    global_connect
    check_power -dont_require_terminals
}

# Extraction drops the router's patches, so the layout is saved before it.
save_stage testsetup
set stage_saved 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/testsetup.spef
read_parasitics $folder/testsetup.spef
write_timing_reports testsetup
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
set worst [get_property [lindex $paths 0] slack]
puts [format "testsetup: after the stage, worst setup slack in capture at SS %.1f ps" $worst]
if {$worst < 0} {
    error "testsetup: setup in capture still misses by [expr {-$worst}] ps"
}
