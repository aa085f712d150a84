set corner $::env(CORNER)
set folder $::env(STAGE_DIR)

source flow/lib/common.tcl
source flow/lib/checks.tcl
read_libraries
read_db $::env(PREVIOUS)

# A routed database has its tree, and its wires come from the SPEF.
set routed [expr {$::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_constraints $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

set design [[block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
