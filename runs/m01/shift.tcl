set ::clock_tree_built 1
read_constraints constraints/ofe_strip.shift.sdc
set_propagated_clock [all_clocks]
estimate_as_extracted
estimate_parasitics -placement
foreach corner $::timing_corners {
    foreach {check delay} {setup max hold min} {
        puts "shift $check at $corner: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]"
        report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1
    }
}
report_checks -path_delay min -scenes FF -digits 1 > $::env(STAGE_DIR)/shift.hold_FF.rpt
set stage_saved 1
