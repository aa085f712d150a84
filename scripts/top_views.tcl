source flow/lib/common.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set folder $::env(VIEW_DIR)

read_libraries
read_db $::env(DATABASE)
read_parasitics $::env(SPEF)

# The SPEF goes in before the constraints, so that the port budgets count
# from wired clock arrivals, and again after them, since set_load in the
# constraints leaves the loaded nets timed without their wires.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF)

set design [[block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
puts "views: $design at $corner from $::env(DATABASE)"
