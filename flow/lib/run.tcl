set level $::env(LEVEL)
set_thread_count $::env(THREADS)
set stage $::env(STAGE)

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/restitch.tcl
source flow/lib/checks.tcl
source tools/layout.tcl
source flow/$level/setup.tcl

read_libraries
if {$::env(PREVIOUS) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    read_db $::env(PREVIOUS)
}

# After the tree, clocks are propagated and the port budgets follow it.
if {$stage in {grt route final}} {
    set ::clock_tree_built 1
}
read_constraints $sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Scan inputs float from the scan swap until the chains are stitched in
# the global stage, which checks the timing setup after stitching.
if {$stage in {floorplan detailed}} {
    check_constraints
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists power_layer_rc]} {
    foreach {layer resistance} $power_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}
set_dont_use $::env(DONT_USE)

source flow/$level/$::env(SCRIPT).tcl
if {![info exists stage_saved]} {
    save_stage $stage
}
