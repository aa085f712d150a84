# Clock skew of the scan hops between leaves of a routed partition, binned
# by 2 ps, with and without hold cells on the hop: the capture flop's
# earliest clock arrival less the launch flop's, at the corner of the
# libraries given, on the SPEF given (DB, SPEF, LEF_FILES, LIB_FILES). It
# gave the count for r21 in runs/r23_hold_cells.rst.
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/restitch.tcl
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB)
read_sdc constraints/ofe_strip.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
proc arr {inst} {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    return [get_property [get_pins "$name/CLK"] arrival_min_rise]
}
set hist {}
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [scan_source [$inst findITerm SI]] kind source passed
    if {$kind ne "pin"} continue
    set a [$source getInst]
    if {![is_scan_flop $a]} continue
    if {[[$a findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} continue
    set d [expr {[arr $inst] - [arr $a]}]
    set holds [llength [lsearch -all -glob [lmap c $passed {$c getName}] hold*]]
    set bin [expr {int(floor($d / 2.0)) * 2}]
    dict incr hist "$bin [expr {$holds > 0}]"
}
foreach key [lsort -integer -index 0 [lsort -unique [lmap {k v} $hist {lindex $k 0}]]] {
    set n0 [expr {[dict exists $hist "$key 0"] ? [dict get $hist "$key 0"] : 0}]
    set n1 [expr {[dict exists $hist "$key 1"] ? [dict get $hist "$key 1"] : 0}]
    puts "skew $key ps: $n0 without, $n1 with hold cells"
}
