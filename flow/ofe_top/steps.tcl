# An input that reaches no cell is listed as an unconstrained endpoint once
# its delay counts from a register's clock pin. Such inputs are reported and
# passed, and any other fault of the timing setup stops the stage.
proc check_top_constraints {} {
    with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints]
    set faults 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match {Warning*} $name] || [string match {\[*} $name]} continue
        set port [[block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
            puts "constraints: input $name reaches no cell"
        } else {
            puts "constraints: $name is unconstrained"
            incr faults
        }
    }
    if {$faults > 0 || ![check_setup -verbose -no_clock -multiple_clock -loops]} {
        error "timing setup check failed: unconstrained endpoints, unclocked registers or loops"
    }
}

# late arrival of a clock's rising edge at a pin
proc late_clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

# late arrivals at the top's own registers of a clock
proc register_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend times [late_clock_arrival $pin $clock]
    }
    return [lsort -real $times]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A chain of buffers in front of a tree's root pin delays the whole tree. It
# grows until it is within half a buffer of the delay asked for.
proc delay_tree {root_pin name clock needed buffer} {
    set start [late_clock_arrival $root_pin $clock]
    set first $root_pin
    set count 0
    set gained 0.0
    while {$gained < $needed} {
        set inst [insert_buffer -buffer_cell $buffer -load_pins [list $first] \
            -buffer_name $name -net_name $name]
        set first [get_pins [get_full_name $inst]/A]
        incr count
        estimate_parasitics -placement
        set gained [expr {[late_clock_arrival $root_pin $clock] - $start}]
        if {$needed - $gained < $gained / $count / 2} break
    }
    puts [format "clock: %d buffers delay %s by %.1f ps, of %.1f ps asked" $count $name $gained $needed]
}

# arrivals at the top's registers and at each copy's clock pin, to which the
# copy's model adds its own tree
proc report_copy_clocks {file} {
    set out [open $file a]
    foreach clock {core_clk axil_clk} {
        set times [register_arrivals $clock]
        puts $out [format "registers of %s: %d, latest arrival %.1f to %.1f ps, mean %.1f ps" \
            $clock [llength $times] [lindex $times 0] [lindex $times end] [mean $times]]
    }
    foreach copy {0 1 2 3} {
        puts $out [format "u_strip%d/clk: %.1f ps" $copy [late_clock_arrival [get_pins u_strip$copy/clk] core_clk]]
    }
    close $out
}

# The copy's model gives its own tree as a min and a max clock tree path.
# The copies are timed as if clocked midway between the two, at the
# sharpest slew.
proc copy_tree_latency {} {
    foreach file $::env(LIB_FILES) {
        if {[file tail $file] ne "ofe_strip_SS.lib"} continue
        set channel [open $file]
        set text [read $channel]
        close $channel
        set times {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)" $text -> value]} {
                error "no $type in $file"
            }
            lappend times $value
        }
        return [mean $times]
    }
    error "no partition model among the libraries"
}

# A cell of the given master, placed at a point and joined to nets by pin.
proc add_cell {master name x y connections} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# hold uncertainty on the paths between the core and register port clocks
proc hold_margin_between_clocks {value} {
    set_clock_uncertainty -hold $value -from [get_clocks core_clk] -to [get_clocks axil_clk]
    set_clock_uncertainty -hold $value -from [get_clocks axil_clk] -to [get_clocks core_clk]
}

# setup uncertainty on the paths between the core and register port clocks
proc setup_margin_between_clocks {value} {
    set_clock_uncertainty -setup $value -from [get_clocks core_clk] -to [get_clocks axil_clk]
    set_clock_uncertainty -setup $value -from [get_clocks axil_clk] -to [get_clocks core_clk]
}

proc drop_margin_between_clocks {} {
    unset_clock_uncertainty -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]
    unset_clock_uncertainty -hold -from [get_clocks axil_clk] -to [get_clocks core_clk]
}

proc drop_setup_margin_between_clocks {} {
    unset_clock_uncertainty -setup -from [get_clocks core_clk] -to [get_clocks axil_clk]
    unset_clock_uncertainty -setup -from [get_clocks axil_clk] -to [get_clocks core_clk]
}

# Hold repair buffers a head or tail flop's data input alone, as its scan
# input has no hold check in the functional mode. The scan input is moved
# behind the same buffer, so that the flop still shifts its data input.
proc join_scan_hop_inputs {} {
    set touched {}
    foreach inst [[block] getInsts] {
        if {![string match u_scan_hop* [$inst getName]]} continue
        set data [$inst findITerm D]
        set scan [$inst findITerm SI]
        if {$data eq "NULL" || $scan eq "NULL" || [$data getNet] eq [$scan getNet]} continue
        lappend touched [$scan getNet] [$data getNet]
        $scan disconnect
        $scan connect [$data getNet]
    }
    puts "scan: [expr {[llength $touched] / 2}] head and tail flops take their scan input behind their data input's hold buffer"
    return $touched
}

# early and late arrival of a clock's rising edge at a pin, at one corner
proc clock_arrival_at {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

# A port's delay counts from one register whose clock arrives at the mean
# (the SDC's at_mean_arrival): early for hold, late for setup, with no
# reconvergence credit. The SDC picks it when it is read, on the wires the
# session has then; sign-off picks its own on its extraction of the routed
# layout, where many registers stand within a picosecond of the mean, their
# early and late arrivals spread wider than their midway ones. This returns
# how much earlier at the hold corner and how much later at the setup corner
# than the given reference register any register may stand whose midway
# arrival lies within the window of the mean at every corner, on the wires
# the session has now.
proc reference_spread {clock reference window hold_corner setup_corner} {
    set corners [list $hold_corner $setup_corner]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        foreach corner $corners {
            dict set arrivals [get_full_name $pin] $corner [clock_arrival_at $pin $clock $corner]
        }
    }
    if {![dict size $arrivals]} {
        error "$clock reaches no register"
    }
    foreach corner $corners {
        set sum 0.0
        dict for {name times} $arrivals {
            lassign [dict get $times $corner] early late
            set sum [expr {$sum + ($early + $late) / 2.0}]
        }
        set means($corner) [expr {$sum / [dict size $arrivals]}]
    }
    set count 0
    set earliest {}
    set latest {}
    dict for {name times} $arrivals {
        set off 0.0
        foreach corner $corners {
            lassign [dict get $times $corner] early late
            set off [expr {max($off, abs(($early + $late) / 2.0 - $means($corner)))}]
        }
        if {$off > $window} continue
        incr count
        set early [lindex [dict get $times $hold_corner] 0]
        set late [lindex [dict get $times $setup_corner] 1]
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    if {$count == 0} {
        error "no register of $clock within $window of its mean arrival"
    }
    set own_early [lindex [clock_arrival_at $reference $clock $hold_corner] 0]
    set own_late [lindex [clock_arrival_at $reference $clock $setup_corner] 1]
    set hold [expr {max(0.0, $own_early - $earliest)}]
    set setup [expr {max(0.0, $latest - $own_late)}]
    puts [format "reference %s: %s, early %.1f at %s, late %.1f at %s; %d registers within %.1f of the mean: earliest %.1f, latest %.1f; hold %.1f, setup %.1f" \
        $clock [get_full_name $reference] $own_early $hold_corner $own_late $setup_corner \
        $count $window $earliest $latest $hold $setup]
    return [list $hold $setup]
}

# the register that a port's maximum input delay counts from, as the
# session's constraints hold it (written out, since no query returns it)
proc port_reference {port} {
    set file [file join $::env(STAGE_DIR) references.sdc]
    write_sdc $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set tail "\[get_ports {$port}\]"
    set head "-reference_pin \[get_pins \{"
    foreach line $lines {
        if {![string match "set_input_delay *" $line] || ![string match "* -max *" $line]} continue
        if {[string first $tail $line] < 0} continue
        set at [string first $head $line]
        if {$at < 0} continue
        set start [expr {$at + [string length $head]}]
        set end [string first "\}\]" $line $start]
        return [get_pins [string range $line $start [expr {$end - 1}]]]
    }
    error "no input delay with a reference register on $port in $file"
}
