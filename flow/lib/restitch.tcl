# Scan chains stitched anew in clock-tree leaf order, once the tree is
# built, and the figures of the scan hops. Moved here from the measurement
# m01 (runs/m01_scan_hold_cells.rst, commit 987db83), where they were first
# run by hand on the clock-tree stage.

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


proc nearest_first {members x y} {
    set ordered {}
    while {[llength $members] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $members {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend ordered $entry
        lassign $entry inst x y
    }
    return $ordered
}

proc centroid {members} {
    set x 0.0
    set y 0.0
    foreach entry $members {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Flops by location: leaf by leaf from left to right, cut into stripes of
# equal count; in each stripe the leaves climb its left half and come down
# its right half, and the flops of one leaf are taken nearest first.
proc location_order {flops chain_count} {
    set leaves {}
    foreach entry $flops {
        dict lappend leaves [lindex $entry 3] $entry
    }
    set groups {}
    dict for {leaf members} $leaves {
        lassign [centroid $members] x y
        lappend groups [list $x [lsort -real -index 1 $members]]
    }
    set run {}
    foreach group [lsort -real -index 0 $groups] {
        lappend run {*}[lindex $group 1]
    }
    set total [llength $run]
    set ordered_run {}
    set start 0
    for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
        set end [expr {($total * ($stripe + 1)) / $chain_count}]
        set members [lrange $run $start [expr {$end - 1}]]
        set start $end
        set pieces {}
        foreach entry $members {
            dict lappend pieces [lindex $entry 3] $entry
        }
        set groups {}
        dict for {leaf piece} $pieces {
            lassign [centroid $piece] x y
            lappend groups [list $x $y $piece]
        }
        set groups [lsort -real -index 0 $groups]
        set count 0
        set split [llength $groups]
        set index 0
        foreach group $groups {
            if {$count >= [llength $members] / 2} {
                set split $index
                break
            }
            incr count [llength [lindex $group 2]]
            incr index
        }
        set up [lsort -real -index 1 [lrange $groups 0 [expr {$split - 1}]]]
        set down [lsort -real -decreasing -index 1 [lrange $groups $split end]]
        lassign [lindex $members 0] inst x y
        foreach group [concat $up $down] {
            set taken [nearest_first [lindex $group 2] $x $y]
            lappend ordered_run {*}$taken
            lassign [lindex $taken end] inst x y
        }
    }
    return $ordered_run
}

# the clock net one level up the tree: the one at the input of the buffer,
# inverter or clock gate that drives NET, or "" at the tree's root
proc clock_parent_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return ""
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        foreach name {A CLK clk_func} {
            set input [$driver findITerm $name]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}

# Flops in the order of a depth-first walk of the clock tree: the flops of
# one leaf net follow each other, then those of its siblings, then those of
# the next branch up. Children are taken nearest first from where the walk
# stands, and a leaf's flops nearest first too.
proc tree_order {flops} {
    set leaves {}
    foreach entry $flops {
        dict lappend leaves [[lindex $entry 3] getName] $entry
    }
    set children {}
    set roots {}
    set members {}
    dict for {leaf entries} $leaves {
        set net [[block] findNet $leaf]
        set path [list $leaf]
        for {set depth 0} {$depth < 64} {incr depth} {
            set parent [clock_parent_net $net]
            if {$parent eq ""} break
            set net $parent
            lappend path [$net getName]
        }
        if {$depth >= 64} {
            error "scan: clock tree above $leaf deeper than 64 levels"
        }
        dict set roots [lindex $path end] 1
        for {set level 0} {$level < [llength $path]} {incr level} {
            set node [lindex $path $level]
            dict lappend members $node {*}$entries
            if {$level > 0} {
                dict set children $node [lindex $path [expr {$level - 1}]] 1
            }
        }
    }
    set centres {}
    dict for {node entries} $members {
        dict set centres $node [centroid $entries]
    }
    set ::tree_walk {}
    set point {0 0}
    foreach root [lsort [dict keys $roots]] {
        set point [walk_clock_tree $root $children $centres $leaves $point]
    }
    set run $::tree_walk
    unset ::tree_walk
    if {[llength $run] != [llength $flops]} {
        error "scan: the walk of the clock tree met [llength $run] of [llength $flops] flops"
    }
    return $run
}

proc walk_clock_tree {node children centres leaves point} {
    if {[dict exists $leaves $node]} {
        set taken [nearest_first [dict get $leaves $node] {*}$point]
        lappend ::tree_walk {*}$taken
        set point [lrange [lindex $taken end] 1 2]
    }
    if {![dict exists $children $node]} {
        return $point
    }
    set left [dict keys [dict get $children $node]]
    while {[llength $left] > 0} {
        set best ""
        set best_distance -1
        foreach child $left {
            lassign [dict get $centres $child] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $child
                set best_distance $distance
            }
        }
        set left [lsearch -all -inline -not -exact $left $best]
        set point [walk_clock_tree $best $children $centres $leaves $point]
    }
    return $point
}

# Chains are stitched anew on the built tree so that the flops of one leaf
# net follow each other. The chains keep their ports: the net at each
# chain's scan input and the pin that carries its last flop to the scan
# output are found first, and the flops are then cut into stripes as
# scan_stitch does, with whole leaves in place of single flops.
proc scan_restitch_by_leaf {chain_count input_format output_format order} {
    set heads {}
    set old_cells {}
    set flops {}
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} continue
        set si [$inst findITerm SI]
        lassign [scan_source $si] kind source passed
        if {$kind eq "port"} {
            dict set heads [$source getName] [$si getNet]
        } elseif {$kind eq "pin"} {
            foreach cell $passed {
                dict set old_cells [$cell getName] $cell
            }
        } else {
            error "scan input of [$inst getName] has no source"
        }
        lassign [instance_centre $inst] x y
        lappend flops [list $inst $x $y [[$inst findITerm CLK] getNet] [clock_root $inst]]
    }

    # The pin nearest the last flop on the way to each scan output that
    # serves the scan output alone: the walk from the port passes a buffer
    # or inverter only while its output drives nothing but the way to the
    # port. Repair can hang the scan output on an inverter of the last
    # flop's functional logic; moving that inverter's input would change the
    # logic (r19 did so, and sign-off's equivalence check failed).
    set tails {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [[block] findBTerm [format $output_format $chain]]
        set tail $port
        set net [$port getNet]
        while {1} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver $pin
                }
            }
            if {$driver eq ""} {
                error "scan output $chain has no driver"
            }
            set cell [$driver getInst]
            if {[is_scan_flop $cell]} break
            if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                error "scan output $chain is driven by [$cell getName]"
            }
            if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] != 1} break
            set tail [$cell findITerm A]
            set net [$tail getNet]
        }
        dict set tails $chain $tail
        set name [format $input_format $chain]
        if {![dict exists $heads $name]} {
            error "no flop takes $name"
        }
    }

    # One run over all flops, cut into pieces of equal count, one a chain.
    # By location: leaf by leaf from left to right, and within each stripe
    # up its left half and down its right half. By tree: the clock tree is
    # walked depth first, so that consecutive leaves share as much of the
    # tree as possible, and a leaf at a cut is split between two chains.
    if {$order eq "tree"} {
        set run [tree_order $flops]
    } else {
        set run [location_order $flops $chain_count]
    }
    set total [llength $run]

    set inputs {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set box [[[block] findBTerm [format $input_format $chain]] getBBox]
        lappend inputs [list $chain [$box xMin]]
    }
    set port_order [lmap entry [lsort -integer -index 1 $inputs] {lindex $entry 0}]

    foreach iterm [lmap entry $flops {[lindex $entry 0] findITerm SI}] {
        $iterm disconnect
    }

    # pieces to ports by the x of their centroids; within each piece the
    # flops of one clock follow each other
    set pieces {}
    set start 0
    for {set piece 0} {$piece < $chain_count} {incr piece} {
        set end [expr {($total * ($piece + 1)) / $chain_count}]
        set members [lrange $run $start [expr {$end - 1}]]
        set start $end
        lassign [centroid $members] x y
        lappend pieces [list $x $members]
    }
    set pieces [lsort -real -index 0 $pieces]

    set lengths {}
    set latches 0
    for {set piece 0} {$piece < $chain_count} {incr piece} {
        set members [lindex $pieces $piece 1]
        set chain [lindex $port_order $piece]
        set ordered {}
        foreach clock [lsort -unique [lmap entry $members {lindex $entry 4}]] {
            foreach entry $members {
                if {[lindex $entry 4] eq $clock} {
                    lappend ordered $entry
                }
            }
        }
        # the end nearer the scan input comes first
        lassign [box_centre [[[block] findBTerm [format $input_format $chain]] getBBox]] x y
        set first [lindex $ordered 0]
        set last [lindex $ordered end]
        if {abs([lindex $last 1] - $x) + abs([lindex $last 2] - $y) < abs([lindex $first 1] - $x) + abs([lindex $first 2] - $y)} {
            set ordered [lreverse $ordered]
        }

        set previous [dict get $heads [format $input_format $chain]]
        set previous_clock ""
        set length 0
        set leaf_changes 0
        set previous_leaf ""
        foreach entry $ordered {
            lassign $entry inst x y leaf clock
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set previous [lockup_latch $previous_flop $previous]
                set latch [[block] findInst "scan_lockup_[regsub -all {[^A-Za-z0-9_]} [$previous_flop getName] _]"]
                set box [$previous_flop getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                incr latches
            }
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr leaf_changes
            }
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] "scan_[$inst getName]"]
                $output connect $previous
            }
            set previous_flop $inst
            set previous_clock $clock
            set previous_leaf $leaf
            incr length
        }
        set tail [dict get $tails $chain]
        $tail disconnect
        $tail connect $previous
        lappend lengths $length
        puts "scan: chain $chain restitched with $length flops, $leaf_changes hops between leaves"
    }

    # cells that carried only old hops
    set removed 0
    set again 1
    while {$again} {
        set again 0
        dict for {name cell} $old_cells {
            set output ""
            foreach pin [$cell getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} continue
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
            dict unset old_cells $name
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan: $latches lockup latches, $removed cells of old hops removed, chains of $shortest to $longest flops"
    if {$longest > 1.1 * $shortest} {
        error "scan: chain lengths $shortest to $longest differ by over 10%"
    }
}

# Every chain from scan_in[n] to scan_out[n] of the loaded block; an error
# on a flop left out, a QN that feeds two scan inputs, a clock change
# without a lockup latch, a chain that ends elsewhere or lengths more than
# 10% apart.
proc check_scan_chains {chain_count} {
    set next {}
    set heads {}
    set flops 0
    set faults 0
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} continue
        incr flops
        lassign [scan_source [$inst findITerm SI]] kind source passed
        if {$kind eq "port"} {
            dict set heads [$source getName] $inst
        } elseif {$kind eq "pin" && [is_scan_flop [$source getInst]] && [[$source getMTerm] getName] eq "QN"} {
            set driver [[$source getInst] getName]
            if {[dict exists $next $driver]} {
                puts "chains: $driver feeds two scan inputs"
                incr faults
            }
            dict set next $driver $inst
            if {[clock_root [$source getInst]] ne [clock_root $inst]} {
                puts "chains: [$inst getName] changes clock with no lockup latch"
                incr faults
            }
        } else {
            puts "chains: scan input of [$inst getName] comes from $kind"
            incr faults
        }
    }

    set visited 0
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set name "scan_in\[$chain\]"
        if {![dict exists $heads $name]} {
            puts "chains: no flop takes $name"
            incr faults
            continue
        }
        set inst [dict get $heads $name]
        set length 1
        while {[dict exists $next [$inst getName]] && $length <= $flops} {
            set inst [dict get $next [$inst getName]]
            incr length
        }
        lassign [scan_source [[block] findBTerm "scan_out\[$chain\]"]] kind source passed
        if {$kind ne "pin" || [$source getInst] ne $inst} {
            puts "chains: chain $chain ends at [$inst getName], not at its scan output"
            incr faults
        }
        lappend lengths $length
        incr visited $length
    }
    if {$visited != $flops} {
        puts "chains: $visited of $flops flops on chains"
        incr faults
    }
    if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
        puts "chains: lengths $lengths differ by over 10%"
        incr faults
    }
    puts "chains: $flops flops, lengths $lengths"
    if {$faults > 0} {
        error "$faults scan chain faults"
    }
    puts "chains: every chain runs from its scan input to its scan output"
}
