# Timing of the final layout at one corner, with only that corner's libraries
# loaded, as sign-off reads it.
set_thread_count $::env(THREADS)
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/ofe_top/setup.tcl
set corner $::env(CORNER)

read_libraries
read_db $::env(PREVIOUS)
# The ports' reference registers are picked when the SDC is read, so the
# routed wires are read first, as sign-off has them; once more after the
# SDC, whose loads the first reading does not see.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set folder $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 20 -digits 1 > $folder/$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $folder/$corner.hold.rpt
report_worst_slack -max -digits 1 > $folder/$corner.summary.rpt
report_tns -max -digits 1 >> $folder/$corner.summary.rpt
report_worst_slack -min -digits 1 >> $folder/$corner.summary.rpt
report_tns -min -digits 1 >> $folder/$corner.summary.rpt
report_clock_latency -digits 1 > $folder/$corner.latency.rpt
