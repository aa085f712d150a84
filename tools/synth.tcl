set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports [file dirname $out]

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers pair by name with the RTL, so that sign-off's checks can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module $::env(SYNTH_KEEP) {
    set_keep_hierarchy $module
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top -language 1364-2005 {*}$::env(SYNTH_RTL)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $reports/stages
write_netlist $out

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_memories > $reports/memories.txt
