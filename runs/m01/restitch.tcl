source runs/m01/scan_hops.tcl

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

# Chains are stitched anew on the built tree so that the flops of one leaf
# net follow each other. The chains keep their ports: the net at each
# chain's scan input and the pin that carries its last flop to the scan
# output are found first, and the flops are then cut into stripes as
# scan_stitch does, with whole leaves in place of single flops.
proc scan_restitch_by_leaf {chain_count input_format output_format} {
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

    # the pin nearest the last flop on the way to each scan output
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
            set tail [$cell findITerm A]
            set net [$tail getNet]
        }
        dict set tails $chain $tail
        set name [format $input_format $chain]
        if {![dict exists $heads $name]} {
            error "no flop takes $name"
        }
    }

    # one run over all flops, leaf by leaf from left to right, cut into
    # stripes of equal count; a leaf at a cut is split between two stripes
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

    set inputs {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set box [[[block] findBTerm [format $input_format $chain]] getBBox]
        lappend inputs [list $chain [$box xMin]]
    }
    set order [lmap entry [lsort -integer -index 1 $inputs] {lindex $entry 0}]

    foreach iterm [lmap entry $flops {[lindex $entry 0] findITerm SI}] {
        $iterm disconnect
    }

    set start 0
    set lengths {}
    set latches 0
    for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
        set end [expr {($total * ($stripe + 1)) / $chain_count}]
        set members [lrange $run $start [expr {$end - 1}]]
        set start $end
        set chain [lindex $order $stripe]

        # leaves of the stripe, up its left half and down its right half
        set pieces {}
        foreach entry $members {
            dict lappend pieces [lindex $entry 3] $entry
        }
        set groups {}
        dict for {leaf piece} $pieces {
            lassign [centroid $piece] x y
            lappend groups [list $x $y [lindex $piece 0 4] $piece]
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
            incr count [llength [lindex $group 3]]
            incr index
        }
        set up [lsort -real -index 1 [lrange $groups 0 [expr {$split - 1}]]]
        set down [lsort -real -decreasing -index 1 [lrange $groups $split end]]
        set ordered {}
        foreach clock [lsort -unique [lmap group $groups {lindex $group 2}]] {
            foreach group [concat $up $down] {
                if {[lindex $group 2] eq $clock} {
                    lappend ordered $group
                }
            }
        }

        set head [dict get $heads [format $input_format $chain]]
        lassign [box_centre [[[block] findBTerm [format $input_format $chain]] getBBox]] x y
        set previous $head
        set previous_clock ""
        set length 0
        foreach group $ordered {
            foreach entry [nearest_first [lindex $group 3] $x $y] {
                lassign $entry inst x y leaf clock
                if {$previous_clock ne "" && $clock ne $previous_clock} {
                    set previous [lockup_latch $previous_flop $previous]
                    set latch [[block] findInst "scan_lockup_[regsub -all {[^A-Za-z0-9_]} [$previous_flop getName] _]"]
                    set box [$previous_flop getBBox]
                    $latch setLocation [$box xMin] [$box yMin]
                    $latch setPlacementStatus PLACED
                    incr latches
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
                incr length
            }
        }
        set tail [dict get $tails $chain]
        $tail disconnect
        $tail connect $previous
        lappend lengths $length
        puts "scan: chain $chain restitched with $length flops on [llength $ordered] leaf pieces"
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
