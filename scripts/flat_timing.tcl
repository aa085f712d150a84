set mode $::env(MODE)
set corner $::env(CORNER)
set copies {u_strip0 u_strip1 u_strip2 u_strip3}
set failures 0

proc fail {message} {
    puts "FAIL $::mode $::corner $message"
    incr ::failures
}

proc stop {message} {
    puts "FAIL $::mode $::corner $message"
    exit 1
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# inputs
set sdc [file join $::env(SDC_DIR) ofe_top.$mode.sdc]
set libraries $::env(${corner}_LIBS)
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(STRIP_NETLIST) $::env(STRIP_SPEF) $sdc {*}$libraries]
foreach file $inputs {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
puts "flat: mode $mode, corner $corner"
puts "flat: top $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts "flat: partition $::env(STRIP_NETLIST), $::env(STRIP_SPEF)"
if {$::env(TOP_WIRES) eq "estimated"} {
    puts "flat: the top's wires are ESTIMATED from placement, not extracted"
}

# one hierarchical design
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(STRIP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ofe_top
foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "ofe_strip"} {
        stop "$copy is not an instance of ofe_strip"
    }
    if {[llength [get_cells -quiet $copy/*]] == 0} {
        stop "$copy is empty: the partition netlist did not link into it"
    }
}
puts "flat: [llength [get_cells -hierarchical *]] instances"

# parasitics
read_spef $::env(TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(STRIP_SPEF)
}

# A driver without parasitics is allowed only where its net has no load,
# because such a net has no wire to extract.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
        set level [expr {[regexp {^(u_strip\d)/} $name -> copy] ? $copy : "top"}]
        dict lappend unannotated $level $name
    }
}
foreach level [concat $copies top] {
    set names [expr {[dict exists $unannotated $level] ? [dict get $unannotated $level] : {}}]
    puts "parasitics: $level, [llength $names] loaded nets without parasitics"
    if {[llength $names] > 0} {
        fail "$level has [llength $names] loaded nets without parasitics: [lrange $names 0 4]"
    }
}

# port reference
# The top's port budgets count from the mean clock arrival of its own
# registers, as sign-off sees each copy as a macro. A flat session would
# count the copies' registers too, so the constraints are read from a copy
# in which top_mean_arrival stands for at_mean_arrival.
set copy_pattern "^([join $copies |])/"
set every_register [expr {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) eq "all"}]
if {$every_register} {
    puts "flat: FLAT_REFERENCE=all, the port reference is taken over every register, the copies' too"
}
set references {}

# The clock's latencies at a pin, midway between early and late, keyed by
# the clock's edge and the pin's transition (^rise, vfall, ...).
proc clock_latencies {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set edges [lmap time [[sta::find_clock $clock] waveform] {sta::time_sta_ui $time}]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark \
            rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock} continue
        set edge [lindex $edges [expr {$mark eq "^" ? 0 : 1}]]
        foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                dict set found $mark$transition [expr {($early + $late) / 2.0 - $edge}]
            }
        }
    }
    return $found
}

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]] > 0} {
            return 1
        }
    }
    return 0
}

# As in at_mean_arrival, the mean takes each register at its active edge,
# latches too, and the reference is the register whose rising latency lies
# nearest to it, the first name on a tie. Memories, clock gates and
# dividers are no sinks of the tree.
proc top_mean_arrival {clock} {
    if {![dict exists $::references $clock]} {
        foreach other [all_clocks] {
            if {![get_property $other is_virtual] && ![get_property $other is_propagated]} {
                set_propagated_clock $other
            }
        }
        set active {}
        set rising {}
        set objects {}
        foreach {mark option} {^ -rise_clock v -fall_clock} {
            foreach pin [all_registers $option $clock -clock_pins] {
                set name [get_full_name $pin]
                if {!$::every_register && [regexp $::copy_pattern $name]} continue
                set cell [get_cells -of_objects $pin]
                if {[get_property [get_property $cell liberty_cell] is_memory] || [drives_clock $cell]} continue
                set latencies [clock_latencies $pin $clock]
                set times [dict values [dict filter $latencies key $mark*]]
                if {[llength $times] == 0} continue
                dict set active $name [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
                if {[dict exists $latencies ^rise]} {
                    dict set rising $name [dict get $latencies ^rise]
                    dict set objects $name $pin
                }
            }
        }
        if {[dict size $rising] == 0} {
            dict set ::references $clock {}
            return [list -clock $clock]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $active]] / [dict size $active]}]
        set ranked [lsort -real -index 0 [lsort -index 1 \
            [lmap {name latency} $rising {list [expr {abs($latency - $mean)}] $name}]]]
        set name [lindex $ranked 0 1]
        dict set ::references $clock [dict create pin $name object [dict get $objects $name] \
            latency [dict get $rising $name] mean $mean count [dict size $active]]
    }
    set reference [dict get $::references $clock]
    if {$reference eq {}} {
        return [list -clock $clock]
    }
    return [list -clock $clock -reference_pin [dict get $reference object]]
}

set sdc_copy [file join $::env(FLAT_DIR) sdc ${mode}_$corner]
file mkdir $sdc_copy
set substitutions 0
foreach file [glob -directory $::env(SDC_DIR) *.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {\mat_mean_arrival\M} $text top_mean_arrival text]
    if {[string match ofe_top.* [file tail $file]]} {
        incr substitutions $count
    }
    set channel [open [file join $sdc_copy [file tail $file]] w]
    puts -nonewline $channel $text
    close $channel
}
if {$substitutions == 0} {
    stop "the top's constraints in $::env(SDC_DIR) name no at_mean_arrival"
}
set sdc [file join $sdc_copy [file tail $sdc]]

# constraints as the top's sign-off reads them, with the trees built
source flow/lib/checks.tcl
set ::clock_tree_built 1
if {[catch {read_constraints $sdc} message]} {
    stop "constraints: $message"
}
set_propagated_clock [all_clocks]

if {[dict size $references] == 0} {
    stop "the constraints asked for no port reference"
}
dict for {clock reference} $references {
    if {$reference eq {}} {
        fail "$clock has no register of the top for a port reference"
        continue
    }
    set pin [dict get $reference pin]
    puts [format "reference %-14s mean %6.1f ps over %d registers, %s at %.1f ps" \
        $clock [dict get $reference mean] [dict get $reference count] $pin [dict get $reference latency]]
    if {[regexp $copy_pattern $pin]} {
        fail "the port reference of $clock lies inside a copy ($pin)"
    }
}

# clock gates in shift
# OpenSTA takes only the gate's arc for an enabled gate once its test enable
# is held at 1, and that arc passes no rising edge, so every register behind
# a gate would go unclocked. The test enables are left free instead, while
# scan_en stays at 1 at every scan flop.
if {$mode eq "shift"} {
    set held [expr {[info exists ::env(FLAT_HELD_GATE)] ? $::env(FLAT_HELD_GATE) : ""}]
    set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
    set test_enables {}
    foreach gate $gates {
        if {[get_full_name $gate] eq $held} {
            puts "flat: FLAT_HELD_GATE, the test enable of $held stays at 1"
            continue
        }
        lappend test_enables {*}[get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    }
    if {$held ne "" && $held ni [lmap gate $gates {get_full_name $gate}]} {
        stop "FLAT_HELD_GATE names no clock gate: $held"
    }
    if {[llength $test_enables] == 0} {
        stop "no clock gate test enable found"
    }
    suppress_msg 1521
    set_logic_dc $test_enables
    set passing 0
    foreach gate $gates {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        with_output_to_variable text [list report_arrival -digits 3 $output]
        if {[regexp {\(\S+ \^\) r [-0-9.]+:} $text]} {
            incr passing
        } else {
            fail "the clock gate [get_full_name $gate] passes no rising edge"
        }
    }
    puts "flat: [llength $test_enables] clock gate test enables left free, $passing of [llength $gates] gates pass a rising edge"
}

# setup and hold
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set endpoints [sta::endpoint_count]
    set worst [sta::worst_slack_cmd $side]
    if {$endpoints == 0 || abs($worst) > 1e-3} {
        stop "$check: no path was timed"
    }
    set wns [ps $worst]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    puts [format "%-5s %-8s %-3s WNS %8s ps  TNS %10s ps  failing %d of %d endpoints" \
        $check $mode $corner $wns $tns $violations $endpoints]
    if {$wns < 0} {
        fail "$check misses by [expr {-$wns}] ps at $violations endpoints"
    }
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
    # the next search frees these path ends, so the worst endpoint is kept
    set worst_end [get_property [lindex $paths 0] endpoint]
    foreach path [lrange $paths 0 4] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "  %-5s %8.1f ps  %s -> %s" $check [get_property $path slack] $start $end]
    }
    foreach {option ports label} [list -from [all_inputs -no_clocks] "from an input" -to [all_outputs] "to an output"] {
        set path [lindex [find_timing_paths -path_delay $side $option $ports -sort_by_slack] 0]
        if {$path eq ""} continue
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "  %-5s %8.1f ps  %s -> %s, worst %s" $check [get_property $path slack] $start $end $label]
    }
    report_checks -path_delay $side -to $worst_end \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# scan hops across the phases
source scripts/scan_hops.tcl

proc hop_slack {side ends} {
    set paths [find_timing_paths -path_delay $side {*}$ends]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
}

if {$mode eq "shift"} {
    find_registers
    set worst_hold ""
    set worst_setup ""
    set hops 0
    set expected 0
    foreach copy $copies {
        set phase shift_clk[string index $copy end]
        set names [lmap pin [get_pins $copy/scan_in*] {get_full_name $pin}]
        if {[llength $names] == 0 || [llength $names] != [llength [get_pins $copy/scan_out*]]} {
            fail "$copy has [llength $names] scan inputs and [llength [get_pins $copy/scan_out*]] scan outputs"
        }
        incr expected [expr {2 * [llength $names]}]
        foreach scan_in [lsort -dictionary $names] {
            set chain [regsub {.*\[(\d+)\]} $scan_in {\1}]
            set scan_out $copy/scan_out\[$chain\]
            set head [trace_head [get_pins $scan_in]]
            set tail [trace_tail [get_pins $scan_out] $copy]
            foreach end {head tail} trace [list $head $tail] pin [list $scan_in $scan_out] {
                if {$trace eq ""} {
                    fail "$pin: no $end flop found at the top"
                    continue
                }
                lassign $trace flop boundary
                set name [get_full_name $flop]
                if {$end eq "head"} {
                    set ends [list -from $flop -through $boundary]
                    set clocks [list shift_clk0 $phase]
                } else {
                    set ends [list -through $boundary -to $flop]
                    set clocks [list $phase shift_clk0]
                }
                set hold [hop_slack min $ends]
                set setup [hop_slack max $ends]
                if {[llength $hold] == 0 || [llength $setup] == 0} {
                    set open [lindex [find_timing_paths -path_delay min -unconstrained {*}$ends] 0]
                    set other [expr {$end eq "head" ? "endpoint" : "startpoint"}]
                    if {$open ne ""} {
                        set other [get_full_name [get_property $open $other]]
                        fail "$pin: the $end hop at $name is unconstrained, at $other in the copy"
                    } else {
                        fail "$pin: no path through the $end flop $name"
                    }
                    continue
                }
                lassign $hold slack launch capture
                set setup_slack [lindex $setup 0]
                incr hops
                puts [format "hop   %-8s chain %s %-4s %-12s -> %-12s hold %8.1f ps  setup %8.1f ps  %s" \
                    $copy $chain $end $launch $capture $slack $setup_slack $name]
                foreach timed [list $hold $setup] {
                    if {[lrange $timed 1 2] ne $clocks} {
                        fail "$pin: the $end hop runs from [join [lrange $timed 1 2] { to }], not [join $clocks { to }]"
                    }
                }
                if {$slack < 0} {
                    fail "$pin: the $end hop misses hold by [format %.1f [expr {-$slack}]] ps"
                }
                if {$setup_slack < 0} {
                    fail "$pin: the $end hop misses setup by [format %.1f [expr {-$setup_slack}]] ps"
                }
                if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
                    set worst_hold [list $slack $copy $chain $end]
                }
                if {$worst_setup eq "" || $setup_slack < [lindex $worst_setup 0]} {
                    set worst_setup [list $setup_slack $copy $chain $end]
                }
            }
        }
    }
    if {$hops == 0} {
        stop "no scan hop was timed"
    }
    puts [format "hops  %-8s %-3s %d timed of %d, worst hold %.1f ps at %s chain %s %s, worst setup %.1f ps at %s chain %s %s" \
        $mode $corner $hops $expected {*}$worst_hold {*}$worst_setup]
    if {$hops < $expected} {
        fail "[expr {$expected - $hops}] of $expected scan hops have no timed path"
    }
}

puts "flat: timed $mode $corner"
if {$failures > 0} {
    puts "FAIL $mode $corner: $failures checks failed"
    exit 1
}
puts "PASS $mode $corner"
