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

# constraints as the top's sign-off reads them, with the trees built
source flow/lib/checks.tcl
set ::clock_tree_built 1
if {[catch {read_constraints $sdc} message]} {
    stop "constraints: $message"
}
set_propagated_clock [all_clocks]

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
    foreach path [lrange $paths 0 4] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "  %-5s %8.1f ps  %s -> %s" $check [get_property $path slack] $start $end]
    }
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
    set worst_hop ""
    set hops 0
    foreach copy $copies {
        set phase shift_clk[string index $copy end]
        set names [lmap pin [get_pins $copy/scan_in*] {get_full_name $pin}]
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
                incr hops
                puts [format "hop   %-8s chain %s %-4s %-12s -> %-12s hold %8.1f ps  setup %8.1f ps  %s" \
                    $copy $chain $end $launch $capture $slack [lindex $setup 0] $name]
                if {[list $launch $capture] ne $clocks} {
                    fail "$pin: the $end hop runs from $launch to $capture, not [join $clocks { to }]"
                }
                if {$slack < 0} {
                    fail "$pin: the $end hop misses hold by [format %.1f [expr {-$slack}]] ps"
                }
                if {$worst_hop eq "" || $slack < [lindex $worst_hop 0]} {
                    set worst_hop [list $slack $copy $chain $end]
                }
            }
        }
    }
    if {$hops == 0} {
        stop "no scan hop was timed"
    }
    puts [format "hops  %-8s %-3s %d timed, worst hold %.1f ps at %s chain %s %s" \
        $mode $corner $hops {*}$worst_hop]
}

puts "flat: timed $mode $corner"
if {$failures > 0} {
    puts "FAIL $mode $corner: $failures checks failed"
    exit 1
}
puts "PASS $mode $corner"
