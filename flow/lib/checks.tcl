# A query that finds nothing leaves its constraint out without an error, so
# each object query of the constraints is counted while they are read.
proc checked_query {query arguments} {
    set found [uplevel 2 [list ::unchecked_$query {*}$arguments]]
    if {[llength $found] == 0} {
        lappend ::empty_queries "$query $arguments"
    }
    return $found
}

proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::empty_queries {}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} "checked_query $query \$args"
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query ""
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error $message
    }
    foreach query $::empty_queries {
        puts "constraints: $query finds nothing"
    }
    if {[llength $::empty_queries] > 0} {
        error "[llength $::empty_queries] object queries in $file find nothing"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "timing setup check failed: unconstrained endpoints, unclocked registers, missing port delays or loops"
    }
}

# The placer's own check finds macros that overlap or leave the die; this
# one also holds them to the core and to the site and row grid.
proc check_macros {} {
    set core [[block] getCoreArea]
    set site [[lindex [[block] getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set macros {}
    set faults 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macros: $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macros: $name leaves the core"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $step_x != 0 || ([$box yMin] - [$core yMin]) % $step_y != 0} {
            puts "macros: $name at ([microns [$box xMin]], [microns [$box yMin]]) is off the site and row grid"
            incr faults
        }
        foreach other $macros {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                puts "macros: $name overlaps $other_name"
                incr faults
            }
        }
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults > 0} {
        error "$faults macro placement faults"
    }
    puts "macros: [llength $macros] placed legally"
}

# The grid check follows shapes, so it does not see a supply pin that was
# never connected to its net.
proc check_supply_pins {} {
    set pins {}
    set faults 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $pins $name]} {
            set supplies {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend supplies [$mterm getName] [$mterm getSigType]
                }
            }
            dict set pins $name $supplies
        }
        foreach {pin type} [dict get $pins $name] {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$faults < 20} {
                    puts "supplies: [$inst getName]/$pin is not on a $type net"
                }
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "$faults supply pins unconnected"
    }
}

proc check_power {args} {
    check_supply_pins
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# Every port but the clocks meets exactly one cell pin, that of its buffer.
# An input that nothing reads keeps no buffer, since one would drive nothing.
proc check_port_buffers {} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set clocks {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $data_inputs} {
            lappend clocks [get_full_name $port]
        }
    }
    set unread {}
    set faults 0
    foreach port [[block] getBTerms] {
        set name [$port getName]
        set net [$port getNet]
        if {$name in $clocks || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pins [$net getITerms]
        if {[llength $pins] == 0 && [$port getIoType] eq "INPUT"} {
            lappend unread $name
            continue
        }
        set master ""
        if {[llength $pins] == 1} {
            set master [[[lindex $pins 0] getInst] getMaster]
        }
        if {$master eq "" || ![string match BUF* [$master getName]] || [llength [$net getBTerms]] != 1} {
            if {$faults < 20} {
                puts "ports: $name meets [llength $pins] cell pins[expr {$master eq "" ? "" : " ([$master getName])"}]"
            }
            incr faults
        }
    }
    if {$faults > 0} {
        error "$faults ports do not meet exactly one buffer"
    }
    puts "ports: each port meets one buffer, but [join $clocks {, }] and [llength $unread] unread inputs"
}
