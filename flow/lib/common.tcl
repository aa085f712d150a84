# A stage given the fast libraries times the slow and the fast corner
# together, and repairs both.
proc read_libraries {} {
    set fast_libraries {}
    if {[info exists ::env(FAST_LIB_FILES)]} {
        set fast_libraries $::env(FAST_LIB_FILES)
    }
    if {[llength $fast_libraries] > 0} {
        set ::timing_corners {SS FF}
        define_corners {*}$::timing_corners
    }
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    if {[info exists ::timing_corners]} {
        foreach lib $::env(LIB_FILES) {
            read_liberty -corner SS $lib
        }
        foreach lib $fast_libraries {
            read_liberty -corner FF $lib
        }
    } else {
        foreach lib $::env(LIB_FILES) {
            read_liberty $lib
        }
    }
}

# Each corner reads the file for itself: one read for all of them can leave
# the fast corner's hold a few ps off.
proc read_parasitics {file} {
    if {![info exists ::timing_corners]} {
        read_spef $file
        return
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $file
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDefUnits]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDefUnits])}]
}

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# memories are found by master and name, whatever the flattening separator
proc find_memory {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one memory matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc find_instance {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc standard_cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc save_stage {name} {
    set folder $::env(STAGE_DIR)
    write_db $folder/$name.odb
    write_def $folder/$name.def
    write_verilog $folder/$name.v
}

proc write_timing_reports {name} {
    set folder $::env(STAGE_DIR)
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $folder/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/$name.hold.rpt
    report_worst_slack -max -digits 1 > $folder/$name.summary.rpt
    report_tns -max -digits 1 >> $folder/$name.summary.rpt
    report_worst_slack -min -digits 1 >> $folder/$name.summary.rpt
    report_tns -min -digits 1 >> $folder/$name.summary.rpt
    report_design_area >> $folder/$name.summary.rpt
    if {[info exists ::timing_corners]} {
        foreach corner $::timing_corners {
            report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $folder/$name.hold_$corner.rpt
            foreach {check delay} {setup max hold min} {
                set summary [open $folder/$name.summary.rpt a]
                puts $summary "$check at $corner"
                close $summary
                report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $folder/$name.summary.rpt
            }
        }
    }
}

# clock nets reached from a root net through buffers alone, so not behind a gate
proc buffered_clock_nets {root} {
    set pending [list $root]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A pin joins the clock net one buffer above the nearest register below the
# root's buffers, so that it is clocked a buffer delay ahead of the leaves.
proc hang_above_nearest_leaf {pin root} {
    lassign [box_centre [$pin getBBox]] x y
    set best ""
    set best_distance 0
    foreach net [buffered_clock_nets $root] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [box_centre [$iterm getBBox]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no register clock net below [$root getName]"
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set best [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $pin connect $best
    puts "clock: [[$pin getInst] getName] joins [$best getName], [format %.1f [microns $best_distance]] um from its register"
}

# x centres of a supply net's straps on one layer, with their y extents
proc strap_columns {net_name layer} {
    set columns {}
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] ne $layer} continue
            lappend columns [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
        }
    }
    return $columns
}

# A clock buffer switches every cycle and draws the most current of any
# cell. Where a row ends at a macro's halo, the first strap into the row can
# be a whole strap pitch away, and the rail drop to a clock buffer there was
# 3.4 mV against 2.5 allowed. Clock buffers farther than the limit from the
# nearest strap within their row move onto it.
proc move_clock_buffers_to_straps {layer limit} {
    set columns [strap_columns VDD $layer]
    set rows [[block] getRows]
    set moved 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![string match BUFx* [$master getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set box [$inst getBBox]
        set width [$master getWidth]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set segment ""
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
                set segment $row_box
                break
            }
        }
        if {$segment eq ""} continue
        set nearest ""
        foreach column $columns {
            lassign $column x y0 y1
            if {$y0 > [$box yMin] || $y1 < [$box yMax]} continue
            if {$x - $width / 2 < [$segment xMin] || $x + $width / 2 > [$segment xMax]} continue
            if {$nearest eq "" || abs($x - $centre) < abs($nearest - $centre)} {
                set nearest $x
            }
        }
        if {$nearest eq "" || abs($nearest - $centre) <= [dbu $limit]} continue
        $inst setLocation [expr {$nearest - $width / 2}] [$box yMin]
        incr moved
    }
    puts "clock: $moved clock buffers moved onto the $layer straps"
    return $moved
}

# Delay cells are let in for the hold repair in BODY alone and barred again
# after it, so that setup and design repair keep to buffers. A port whose
# net meets one BUF cell, its port buffer, has that net and cell held
# meanwhile: the repair neither puts a cell between the port and its buffer
# nor resizes the buffer into a delay cell. A port net that meets a
# register or a copy directly, as some of the top's do, stays free, so that
# hold repair can pad it (r24 held those too and missed hold by 87 ps).
proc with_hold_cells {cells body} {
    if {[llength $cells] == 0} {
        return [uplevel 1 $body]
    }
    set lib_cells [get_lib_cells [lmap cell $cells {string cat */ $cell}]]
    # one library cell a name in each corner's libraries
    set found [lsort -unique [lmap cell $lib_cells {get_name $cell}]]
    if {[llength $found] != [llength $cells]} {
        error "hold cells: found $found for $cells"
    }
    set held_nets {}
    set held_insts {}
    foreach port [[block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1} continue
        set inst [[lindex $pins 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    puts "hold cells: $cells let in; [llength $held_nets] port nets and [llength $held_insts] cells on them held"
    unset_dont_use $lib_cells
    set code [catch {uplevel 1 $body} result options]
    set_dont_use $lib_cells
    foreach inst $held_insts {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    return -options $options $result
}
