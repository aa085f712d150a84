set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set copies {u_strip0 u_strip1 u_strip2 u_strip3}
set failures 0

proc stop {message} {
    puts "FAIL $::level $::mode $::corner $message"
    exit 1
}

proc report {verdict text} {
    puts [format "%-4s %-9s %-5s %-2s %s" $verdict $::level $::mode $::corner $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

# inputs
set sdc constraints/$level.$mode.sdc
set libraries $::env(${corner}_LIBS)
set inputs [list $::env(STRIP_NETLIST) $::env(STRIP_SPEF) $sdc {*}$libraries]
if {$level eq "ofe_top"} {
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
if {$level eq "ofe_top" && $::env(TOP_WIRES) eq "estimated"} {
    puts "clocks: the top's wires are ESTIMATED from placement, not extracted"
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(STRIP_NETLIST)
if {$level eq "ofe_top"} {
    read_verilog $::env(TOP_NETLIST)
    link_design ofe_top
    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
        read_spef -path $copy $::env(STRIP_SPEF)
    }
} else {
    link_design ofe_strip
    read_spef $::env(STRIP_SPEF)
}

# Latency does not depend on the port budgets, so the constraints are read
# before the clocks are propagated and the budgets count from the ideal edge.
source flow/lib/checks.tcl
if {[catch {read_constraints $sdc} message]} {
    stop "constraints: $message"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# arrival of the rising edge at every register clock pin, by clock
proc edge_time {name} {
    return [lindex [[sta::find_clock $name] waveform] 0]
}

proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                dict set found $clock $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    return $found
}

# groups: the partition, or each copy, the top's head and tail flops and the
# rest of the top; memories apart, since they hang above the tree's leaves
set heads {}
set tails {}
if {$level eq "ofe_top"} {
    source scripts/scan_hops.tcl
    find_registers
    foreach copy $copies {
        foreach pin [get_pins $copy/scan_in*] {
            set trace [trace_head $pin]
            if {$trace ne ""} {
                dict set heads [get_full_name [lindex $trace 0]] $copy
            }
        }
        foreach pin [get_pins $copy/scan_out*] {
            set trace [trace_tail $pin $copy]
            if {$trace ne ""} {
                dict set tails [get_full_name [lindex $trace 0]] $copy
            }
        }
    }
    puts "clocks: [dict size $heads] head and [dict size $tails] tail flops traced from the copies' scan pins"
    if {[dict size $heads] != 28 || [dict size $tails] != 28} {
        stop "expected 28 head and 28 tail flops"
    }
}

set latencies {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set kind [expr {[get_property $cell ref_name] eq "fakeram_256x128" ? "memories" : "registers"}]
    if {$level eq "ofe_strip"} {
        set group partition
    } elseif {[regexp {^(u_strip\d)/} $name -> copy]} {
        set group $copy
    } elseif {[dict exists $heads $name]} {
        set group "heads [dict get $heads $name]"
    } elseif {[dict exists $tails $name]} {
        set group "tails [dict get $tails $name]"
    } else {
        set group top
    }
    dict for {clock sides} [arrivals $pin] {
        if {![dict exists $sides max]} continue
        dict lappend latencies [list $clock $group $kind] [dict get $sides max]
    }
}
if {[dict size $latencies] == 0} {
    stop "no register clock pin has a propagated arrival"
}

# Insertion delay and skew have no number in the specification, so they
# print as notes. Figures are late arrivals less the clock's rising edge.
proc spread {values offset} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $offset}]
    set low [expr {[lindex $values 0] - $offset}]
    set high [expr {[lindex $values end] - $offset}]
    return [list $low $mean $high [llength $values]]
}

set means {}
foreach key [lsort -dictionary [dict keys $latencies]] {
    lassign $key clock group kind
    set edge [sta::time_sta_ui [edge_time $clock]]
    lassign [spread [dict get $latencies $key] $edge] low mean high count
    dict set means $clock $group $kind $mean
    report NOTE [format "%-14s %-15s %5d %-9s insertion %6.1f %6.1f %6.1f ps (min mean max), skew %5.1f ps" \
        $clock $group $count $kind $low $mean $high [expr {$high - $low}]]
}

# shift phases
#
# Copy k shifts 1,250 ps after the top's phase 0. A head hop launches at
# phase 0 and is held by the copy's edge 5 ns - 1.25k before it, a tail hop
# launches at phase k and is held by phase 0's edge before it, so each has
# at least 1,250 ps of hold for k of 1 to 3 on ideal clocks. As built, the
# window moves by the difference of the mean latencies at the two ends, and
# keeps at least 1,250 ps less the spread that the phases may have at the
# copies' pins, so that no copy switches with the top's phase-0 flops.
set pin_spread_limit 265.0
set window_limit [expr {1250.0 - $pin_spread_limit}]
if {$mode eq "shift" && $level eq "ofe_top"} {
    set period [sta::time_sta_ui [[sta::find_clock shift_clk0] period]]
    foreach copy $copies {
        set k [string index $copy end]
        set phase shift_clk$k
        set spacing [expr {[sta::time_sta_ui [edge_time $phase]] - [sta::time_sta_ui [edge_time shift_clk0]]}]
        report [expr {abs($spacing - 1250.0 * $k) < 0.5 ? "PASS" : "FAIL"}] \
            [format "%-8s %s rises %.1f ps after shift_clk0 at the source (target %.1f)" $copy $phase $spacing [expr {1250.0 * $k}]]
        foreach key [list [list $phase $copy] [list shift_clk0 "heads $copy"] [list shift_clk0 "tails $copy"]] {
            if {![dict exists $means {*}$key registers]} {
                stop "no registers of $key on their clock"
            }
        }
        set copy_mean [dict get $means $phase $copy registers]
        set head_mean [dict get $means shift_clk0 "heads $copy" registers]
        set tail_mean [dict get $means shift_clk0 "tails $copy" registers]
        set copy_launch [expr {$spacing + $copy_mean}]
        report NOTE [format "%-8s launch at the copy's registers %.1f ps, at its head flops %.1f ps, at its tail flops %.1f ps" \
            $copy $copy_launch $head_mean $tail_mean]
        if {$k == 0} continue
        set head_window [expr {$period - $copy_launch + $head_mean}]
        set tail_window [expr {$copy_launch - $tail_mean}]
        report [expr {$head_window >= $window_limit ? "PASS" : "FAIL"}] \
            [format "%-8s head hop hold window %.1f ps (target at least %.1f)" $copy $head_window $window_limit]
        report [expr {$tail_window >= $window_limit ? "PASS" : "FAIL"}] \
            [format "%-8s tail hop hold window %.1f ps (target at least %.1f)" $copy $tail_window $window_limit]
    }
}

# The phases reach the copies' clock pins at one insertion, within the
# spread that keeps each copy's shift current clear of the next phase's.
# A copy pin is a hierarchical pin here, so the arrival is read at the
# cells that it feeds inside the copy.
if {$mode eq "shift" && $level eq "ofe_top"} {
    set insertions {}
    foreach copy $copies {
        set phase shift_clk[string index $copy end]
        set latest ""
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]] {
            set found [arrivals $pin]
            if {[dict exists $found $phase max]} {
                set time [dict get $found $phase max]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
        }
        if {$latest eq ""} {
            stop "no arrival of $phase at $copy/clk"
        }
        set insertion [expr {$latest - [sta::time_sta_ui [edge_time $phase]]}]
        lappend insertions $insertion
        report NOTE [format "%-8s %s insertion at the copy's clock pin %.1f ps" $copy $phase $insertion]
    }
    set pin_spread [expr {[tcl::mathfunc::max {*}$insertions] - [tcl::mathfunc::min {*}$insertions]}]
    report [expr {$pin_spread <= $pin_spread_limit ? "PASS" : "FAIL"}] \
        [format "phases at the copies' clock pins spread over %.1f ps (target at most %.1f)" $pin_spread $pin_spread_limit]
}

if {$failures > 0} {
    puts "FAIL $level $mode $corner: $failures clock targets missed"
    exit 1
}
puts "PASS $level $mode $corner: clock figures printed"
