# the pin that drives a scan input, traced back through buffers, inverters
# and delay cells, with the cells passed on the way
proc scan_source {iterm} {
    set passed {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port $port $passed]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend passed $inst
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list pin $driver $passed]
    }
    return [list none "" $passed]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc pin_distance {a b} {
    lassign [box_centre [$a getBBox]] ax ay
    lassign [box_centre [$b getBBox]] bx by
    return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc net_hpwl {net} {
    set boxes {}
    foreach pin [$net getITerms] {
        lappend boxes [box_centre [$pin getBBox]]
    }
    foreach port [$net getBTerms] {
        lappend boxes [box_centre [$port getBBox]]
    }
    if {[llength $boxes] < 2} {
        return 0.0
    }
    set xs [lsort -integer [lmap box $boxes {lindex $box 0}]]
    set ys [lsort -integer [lmap box $boxes {lindex $box 1}]]
    return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# scan hop figures of the loaded block, one line a figure
proc report_scan_hops {label} {
    set hops 0
    set same_leaf 0
    set from_ports 0
    set unknown 0
    set hop_length 0.0
    set hold_on_hops {}
    set hops_with_hold 0
    set hold_same_leaf 0
    set hop_cells {}
    set si_nets {}
    set hold_all 0
    set hold_all_area 0.0
    set masters {}
    foreach inst [[block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr hold_all
            set hold_all_area [expr {$hold_all_area + [cell_area $inst]}]
            dict incr masters [[$inst getMaster] getName]
        }
        if {![is_scan_flop $inst]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            dict set si_nets [[$si getNet] getName] [$si getNet]
        }
        lassign [scan_source $si] kind source passed
        switch $kind {
            port {
                incr from_ports
            }
            pin {
                set driver [$source getInst]
                if {![is_scan_flop $driver] || [[$source getMTerm] getName] ne "QN"} {
                    if {$unknown < 5} {
                        puts "hops $label: [$inst getName] scan input from [$driver getName] ([[$driver getMaster] getName])"
                    }
                    incr unknown
                    continue
                }
                incr hops
                set leaf_hop [expr {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
                set holds [llength [lsearch -all -glob [lmap cell $passed {$cell getName}] hold*]]
                if {$holds > 0} {
                    incr hops_with_hold
                    if {$leaf_hop} {
                        incr hold_same_leaf $holds
                    }
                }
                set hop_length [expr {$hop_length + [pin_distance $source $si]}]
                incr same_leaf $leaf_hop
                foreach cell $passed {
                    dict set hop_cells [$cell getName] $cell
                    if {[string match hold* [$cell getName]]} {
                        dict set hold_on_hops [$cell getName] $cell
                    }
                }
            }
            default {
                if {$unknown < 5} {
                    puts "hops $label: [$inst getName] scan input from $kind [expr {$source eq "" ? "" : [[$source getInst] getName]}]"
                }
                incr unknown
            }
        }
    }
    set hold_hop_area 0.0
    dict for {name cell} $hold_on_hops {
        set hold_hop_area [expr {$hold_hop_area + [cell_area $cell]}]
    }
    set hpwl 0.0
    dict for {name net} $si_nets {
        set hpwl [expr {$hpwl + [net_hpwl $net]}]
    }
    puts [format "hops %s: %d flop to flop, %d from ports, %d other sources" $label $hops $from_ports $unknown]
    puts [format "hops %s: %d within one leaf net, %d across leaves" $label $same_leaf [expr {$hops - $same_leaf}]]
    puts [format "hops %s: %d cells on hops, %d of them hold buffers, %.2f um2" $label [dict size $hop_cells] [dict size $hold_on_hops] $hold_hop_area]
    puts [format "hops %s: %d hops carry hold buffers, %d hold buffers sit on hops within one leaf net" $label $hops_with_hold $hold_same_leaf]
    puts [format "hops %s: hold buffers in the block %d, %.2f um2, %s" $label $hold_all $hold_all_area $masters]
    puts [format "hops %s: scan input nets %d, hpwl %.1f um, driver to scan input %.1f um" $label [dict size $si_nets] $hpwl $hop_length]
}
