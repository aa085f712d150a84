# scan twin of each flop master; SDFH has QN only, like the DFFHQN it replaces
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x[1-4]_} [[$inst getMaster] getName]]
}

proc port_net {name} {
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $port connect $net
    }
    return $net
}

# The scan flop has more pins than the flop, so the instance is made anew
# under the same name, with the same nets and in the same region.
proc replace_master {inst master} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    return $inst
}

proc scan_swap_flops {enable_port} {
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^SDF} $name]} {
            [$inst findITerm SE] connect $enable
            continue
        }
        set twin [scan_twin $name]
        if {$twin eq ""} {
            if {[regexp {^DFF} $name]} {
                error "flop [$inst getName] of $name has no scan twin"
            }
            continue
        }
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "no master $twin"
        }
        set inst [replace_master $inst $master]
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driver of a scan output is followed back through buffers to its tie cell,
# and the buffer input nearest the tie is moved to the chain's last flop, so
# the port keeps the output buffer that synthesis gave it.
proc connect_scan_output {port_name net} {
    set port [[block] findBTerm $port_name]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        $port connect $net
        return
    }
    set pin ""
    set current $port_net
    while {1} {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            $port disconnect
            $port connect $net
            return
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match TIE* $master]} break
        if {![string match BUF* $master]} {
            error "scan output $port_name is driven by [$cell getName] ($master), not by a constant"
        }
        set pin [$cell findITerm A]
        set current [$pin getNet]
    }
    if {$pin eq ""} {
        $port disconnect
        $port connect $net
    } else {
        $pin disconnect
        $pin connect $net
    }
    if {[llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $current
    }
}

# The clock port that a flop's clock pin comes from, through buffers,
# inverters, clock gates and clock multiplexers (their functional input).
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input ""
        foreach pin {A CLK clk_func} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return unknown
}

# A chain that passes from one clock to another gets a latch, open while the
# clock of the flop before it is low, so that the next flop takes the value
# of the same shift cycle whatever the skew between the two trees.
proc lockup_latch {flop net} {
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set name "scan_lockup_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]"
    set latch [odb::dbInst_create [block] $master $name]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    # Verilog gives instances and nets one name space
    set output [odb::dbNet_create [block] ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

# Flops are split into vertical stripes of equal count, one a chain. Each
# chain climbs the left half of its stripe and comes down the right half,
# so both of its ends lie low, beside the scan pins. Within a chain the flops
# of one clock follow each other. Flops that match the hop pattern carry the
# partitions' chains already: their scan input takes their data input.
proc scan_stitch {chain_count input_format output_format {hop_pattern ""} {last_pattern ""}} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} continue
        if {$hop_pattern ne "" && [string match $hop_pattern [$inst getName]]} {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect [[$inst findITerm D] getNet]
            continue
        }
        lassign [instance_centre $inst] x y
        lappend flops [list $inst $x $y [clock_root $inst]]
    }
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: $total flops for $chain_count chains"
    }
    set flops [lsort -integer -index 1 $flops]

    set inputs {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [[block] findBTerm [format $input_format $chain]]
        set box [$port getBBox]
        lappend inputs [list $chain [$box xMin]]
    }
    set order [lmap entry [lsort -integer -index 1 $inputs] {lindex $entry 0}]

    set start 0
    for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
        set end [expr {($total * ($stripe + 1)) / $chain_count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        set ordered {}
        foreach clock [lsort -unique [lmap entry $members {lindex $entry 3}]] {
            foreach entry [concat $up $down] {
                if {[lindex $entry 3] eq $clock} {
                    lappend ordered $entry
                }
            }
        }
        set chain_flops [lmap entry $ordered {lindex $entry 0}]
        if {$last_pattern ne "" && [string match $last_pattern [[lindex $chain_flops end] getName]]} {
            set chain_flops [linsert [lrange $chain_flops 0 end-2] end [lindex $chain_flops end] [lindex $chain_flops end-1]]
        }

        set chain [lindex $order $stripe]
        set previous [port_net [format $input_format $chain]]
        set previous_clock ""
        set latches 0
        foreach inst $chain_flops {
            set clock [clock_root $inst]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set previous [lockup_latch $previous_flop $previous]
                incr latches
            }
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] "scan_[$inst getName]"]
                $output connect $previous
            }
            set previous_flop $inst
            set previous_clock $clock
        }
        connect_scan_output [format $output_format $chain] $previous
        puts "scan: chain $chain has [llength $chain_flops] flops and $latches lockup latches"
    }
}
