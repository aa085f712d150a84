# Cells and cell area of a routed top database (DB) by the first letters of
# the instance name, fillers, taps, decaps, memories and copies left out:
# hold* (hold repair), rebuffer* (setup repair), load* and max* (design
# repair), and names the synthesis gave (logic and "other"). Written for the
# measurement m02 (runs/m02_top_scan_order.rst); one line a group.
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    error "cell area: no database at '[expr {[info exists ::env(DB)] ? $::env(DB) : ""}]'"
}
read_db $::env(DB)
set counts {}
set areas {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getName]
    if {[string match fakeram* $type] || $type eq "ofe_strip"} continue
    if {[regexp {FILLER|TAPCELL|DECAP} $type]} continue
    set name [$inst getName]
    if {[string match u_* $name] || [string match {\\*} $name]} {
        set group logic
    } elseif {![regexp {^([A-Za-z]+)} $name -> group]} {
        set group other
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts $group
    dict set areas $group [expr {([dict exists $areas $group] ? [dict get $areas $group] : 0.0) + $area}]
}
set cells 0
set total 0.0
foreach group [lsort [dict keys $counts]] {
    puts [format "area %-10s %6d %9.2f" $group [dict get $counts $group] [dict get $areas $group]]
    incr cells [dict get $counts $group]
    set total [expr {$total + [dict get $areas $group]}]
}
puts [format "area %-10s %6d %9.2f" total $cells $total]
