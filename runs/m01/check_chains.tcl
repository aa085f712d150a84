source flow/lib/common.tcl
source flow/lib/scan.tcl
source runs/m01/scan_hops.tcl

read_db $::env(DB)
set chain_count 7

# one scan input cut, to see the check fail
if {[info exists ::env(BREAK)]} {
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst] && [string match *rows* [$inst getName]]} {
            [$inst findITerm SI] disconnect
            puts "broken: [$inst getName]"
            break
        }
    }
}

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
