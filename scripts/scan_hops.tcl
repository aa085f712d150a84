# Each copy chain enters through a head flop at the top and leaves through a
# tail flop, both on phase 0, while the copy shifts on its own phase. The
# flops are found from the copy's scan pins through buffers and inverters.
proc find_registers {} {
    set ::registers {}
    foreach cell [all_registers -cells] {
        dict set ::registers [get_full_name $cell] 1
    }
}

proc net_pins {pin direction} {
    set net [get_nets -quiet -of_objects $pin]
    return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

proc is_repeater {cell} {
    set library_cell [get_property $cell liberty_cell]
    return [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
}

# Both return the flop and the top's pins on the copy's own net, which
# timing paths go through more reliably than through the copy's pin.
proc trace_head {pin} {
    set boundary {}
    for {set step 0} {$step < 16} {incr step} {
        set driver [net_pins $pin output]
        if {[llength $driver] != 1} {
            return ""
        }
        if {$step == 0} {
            set boundary $driver
        }
        set cell [get_cells -of_objects $driver]
        if {[dict exists $::registers [get_full_name $cell]]} {
            return [list $cell $boundary]
        }
        if {![is_repeater $cell]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}

# The tail flop may take the copy's output on its data and its scan input,
# each through hold buffers of its own.
proc trace_tail {pin copy} {
    set boundary {}
    foreach load [net_pins $pin input] {
        if {![string match $copy/* [get_full_name $load]]} {
            lappend boundary $load
        }
    }
    set pending [list $pin]
    for {set step 0} {$step < 64 && [llength $pending] > 0} {incr step} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [net_pins $pin input] {
            if {[string match $copy/* [get_full_name $load]]} continue
            set cell [get_cells -of_objects $load]
            if {[dict exists $::registers [get_full_name $cell]]} {
                return [list $cell $boundary]
            }
            if {![is_repeater $cell]} {
                return ""
            }
            lappend pending [get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    return ""
}
