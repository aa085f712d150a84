source flow/lib/common.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(DATABASE)
read_parasitics $::env(SPEF)

# The port budgets resolve to a reference pin at the mean clock arrival of
# the routed tree, picked with the slow and the fast corner loaded. The SPEF
# is read first so that the arrivals include the wires, as in sign-off.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(OUT)
puts "sdc: wrote $::env(OUT) from $::env(SDC) on $::env(DATABASE)"
