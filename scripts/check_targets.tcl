set level $::env(LEVEL)
set failures 0
set missed {}

# A miss listed in signoff/pending as targets.LEVEL.NAME prints OPEN and
# lets the run pass, as sign-off does with its own rows.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp "^targets\\.$level\\.(\\S+)" $line -> name]} {
            lappend pending $name
        }
    }
    close $file
}

proc report {name ok text} {
    global failures missed pending
    if {$ok} {
        puts "PASS $text"
    } elseif {$name in $pending} {
        puts "OPEN $text"
        lappend missed $name
    } else {
        puts "FAIL $text"
        incr failures
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
if {![file exists $::env(DEF)]} {
    puts "FAIL no placed design at $::env(DEF)"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

proc rect {b} {
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

proc box {object} {
    return [rect [$object getBBox]]
}

proc memory {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        report memories 0 "one memory matches $pattern, not [llength $found]"
        return ""
    }
    return [lindex $found 0]
}

# pins of a fakeram sit on its left edge, so R0 and MX face left
proc pins_face {inst} {
    if {[$inst getOrient] in {R0 MX}} {
        return left
    }
    return right
}

proc check_memory {pattern side} {
    set inst [memory $pattern]
    if {$inst eq ""} return
    set orient [$inst getOrient]
    report memories [expr {$orient in {R0 MX MY R180}}] "$pattern is not rotated ($orient)"
    report memories [expr {[pins_face $inst] eq $side}] "$pattern has its pins facing $side"
}

# die and core
set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]

# cells, macros and flops
set cell_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
set plain_flops {}
set scan_flops {}
set hop_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr fast_cells
    }
    if {[string match DFF* $name]} {
        lappend plain_flops [$inst getName]
    }
    if {[regexp {^SDF[HL]x} $name]} {
        if {[string match u_scan_hop* [$inst getName]]} {
            lappend hop_flops $inst
        } else {
            lappend scan_flops $inst
        }
    }
}

# Vt mix
set share [expr {$cells ? 100.0 * $fast_cells / $cells : 0}]
report vt_mix [expr {$cells > 0 && $share <= 35.0}] [format "SLVT cells %.1f%% of %d, at most 35%%" $share $cells]

# routing layers from the flow's settings
set settings [interp create]
$settings eval [list source flow/$level/setup.tcl]
set low [$settings eval {set min_routing_layer}]
set high [$settings eval {set max_routing_layer}]
set chains [$settings eval {set chain_count}]
interp delete $settings
set top_layer [expr {$level eq "ofe_strip" ? "M6" : "M7"}]
set asked_chains [expr {$level eq "ofe_strip" ? 7 : 4}]
report chains [expr {$chains == $asked_chains}] "$chains scan chains in the flow, $asked_chains asked"
report routing_layers [expr {$low eq "M2" && $high eq $top_layer}] "signal routing on $low to $high, M2 to $top_layer asked"
set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set over {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $highest} {
                lappend over [$port getName]
            }
        }
    }
}
report pin_layers [expr {[llength $over] == 0}] "no port pin above $top_layer ([llength $over] found)"

# pin sides
proc edge_of {port} {
    global die_x0 die_y0 die_x1 die_y1
    lassign [box $port] x0 y0 x1 y1
    set edges {}
    if {abs($y0 - $die_y0) < 0.5} { lappend edges bottom }
    if {abs($y1 - $die_y1) < 0.5} { lappend edges top }
    if {abs($x0 - $die_x0) < 0.5} { lappend edges left }
    if {abs($x1 - $die_x1) < 0.5} { lappend edges right }
    return [list $edges [expr {($y0 + $y1) / 2}]]
}

proc check_side {pattern side {highest_y ""}} {
    global block
    set count 0
    set wrong {}
    foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]]} continue
        if {[$port getSigType] in {POWER GROUND}} continue
        incr count
        lassign [edge_of $port] edges y
        if {$side ni $edges || ($highest_y ne "" && $y > $highest_y)} {
            lappend wrong [$port getName]
        }
    }
    set where [expr {$highest_y eq "" ? "" : " below [format %.1f $highest_y] um"}]
    report pin_sides [expr {$count > 0 && [llength $wrong] == 0}] "$count pins $pattern on the $side edge$where ([llength $wrong] elsewhere)"
}

# scan chains, traced from each scan input through buffers, inverters and
# lockup latches to the next scan input, up to the scan output
proc next_hop {net end} {
    set nets [list $net]
    set inputs {}
    set reached 0
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach port [$net getBTerms] {
                if {[$port getName] eq $end} {
                    set reached 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend inputs $inst
                } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    if {$reached && [llength $inputs] == 0} {
        return end
    }
    if {!$reached && [llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc trace_chain {index} {
    global block last_flops
    set port [$block findBTerm "scan_in\[$index\]"]
    set end "scan_out\[$index\]"
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return -1
    }
    set net [$port getNet]
    set length 0
    while {$length < 100000} {
        set hop [next_hop $net $end]
        if {$hop eq "end"} {
            lappend last_flops [$flop getName]
            return $length
        }
        if {$hop eq ""} {
            return -1
        }
        incr length
        set flop $hop
        set net [[$hop findITerm QN] getNet]
        if {$net eq "NULL"} {
            return -1
        }
    }
    return -1
}

report scan_flops [expr {[llength $plain_flops] == 0}] "every flop is a scan flop ([llength $plain_flops] are not)"

# the head and tail flops of the partitions' chains shift their data input
set astray 0
foreach inst $hop_flops {
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
        incr astray
    }
}
if {[llength $hop_flops] > 0} {
    report hop_flops [expr {$astray == 0}] "[llength $hop_flops] head and tail flops take their data input in shift ($astray do not)"
}
set lengths {}
set last_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [trace_chain $chain]
    report chains [expr {$length > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    lappend lengths $length
}
set synchronizers [lsearch -all -inline $last_flops *stage1*]
report chains [expr {[llength $synchronizers] == 0}] "no chain ends on a synchronizer's first stage ([llength $synchronizers] do)"
set stitched [tcl::mathop::+ {*}$lengths]
report chains [expr {$stitched == [llength $scan_flops]}] "chains hold all [llength $scan_flops] scan flops ($stitched stitched)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report chain_balance [expr {$shortest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "chain lengths $shortest to $longest within 10%"

# every clock gate takes scan_en on its test enable, through buffers and
# pairs of inverters only
proc driving_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [expr {$inverted ? "" : [$port getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^BUF} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set gates 0
set astray 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr astray
    }
}
report clock_gates [expr {$astray == 0}] "$gates clock gates take scan_en on their test enable ($astray do not)"

# No row reaches into a macro's halo, and once the cells are legalized none
# stands there. Global placement still lets cells overlap, so their
# positions are judged only on rows.
proc check_keepouts {halo} {
    global block units
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [box $inst]
        }
    }
    set near [expr {$halo - 0.1}]
    set rows 0
    set starts {}
    foreach row [$block getRows] {
        lassign [rect [$row getBBox]] x0 y0 x1 y1
        dict set starts [[$row getBBox] yMin] 1
        foreach b $blocks {
            lassign $b bx0 by0 bx1 by1
            if {$x1 > $bx0 - $near && $x0 < $bx1 + $near && $y1 > $by0 - $near && $y0 < $by1 + $near} {
                incr rows
                break
            }
        }
    }
    report keepouts [expr {$rows == 0}] "no row within $halo um of a macro ($rows found)"

    set off_rows 0
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![dict exists $starts [[$inst getBBox] yMin]]} {
            incr off_rows
        }
        lassign [box $inst] x0 y0 x1 y1
        foreach b $blocks {
            lassign $b bx0 by0 bx1 by1
            if {$x1 > $bx0 - $near && $x0 < $bx1 + $near && $y1 > $by0 - $near && $y0 < $by1 + $near} {
                incr intruders
                break
            }
        }
    }
    if {$off_rows > 0} {
        puts "NOTE cells are not legalized yet ($off_rows off their rows), so the cells in halos are not judged"
    } else {
        report keepouts [expr {$intruders == 0}] "no cell within $halo um of a macro ($intruders found)"
    }
}
check_keepouts 2.16

if {$level eq "ofe_strip"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    report utilization [expr {abs($utilization - 52.0) <= 3.0}] [format "utilization %.1f%%, 52%% asked" $utilization]
    set aspect [expr {$die_height / $die_width}]
    report aspect [expr {$aspect >= 1.5 && $aspect <= 1.7}] [format "height over width %.2f, about 1.6 asked" $aspect]

    check_memory u_linebuf?u_mem0?u_ram right
    check_memory u_linebuf?u_mem1?u_ram right
    check_memory u_prevwin?u_mem0?u_ram left
    check_memory u_prevwin?u_mem1?u_ram left
    check_memory u_ring?u_mem0?u_ram left
    check_memory u_ring?u_mem1?u_ram left
    set ring [memory u_ring?u_mem0?u_ram]
    if {$ring ne ""} {
        report memories [expr {[lindex $core 2] - [lindex [box $ring] 2] < 1.0}] "prediction ring at the right edge"
    }

    # columns: each pair stacked above the band, in line buffer, previous
    # window and ring order from left to right
    set columns {}
    foreach unit {u_linebuf u_prevwin u_ring} {
        set lower [memory $unit?u_mem0?u_ram]
        set upper [memory $unit?u_mem1?u_ram]
        if {$lower eq "" || $upper eq ""} continue
        lassign [box $lower] x0 y0 x1 y1
        lassign [box $upper] ux0 uy0 ux1 uy1
        report memories [expr {abs($ux0 - $x0) < 0.01 && $uy0 >= $y1}] "$unit memories stacked in one column"
        report memories [expr {$y0 >= $die_y0 + 30.0}] [format "$unit column stands above the 30 um band (at %.1f um)" [expr {$y0 - $die_y0}]]
        lappend columns $x0
    }
    if {[llength $columns] == 3} {
        report memories [expr {[lindex $columns 0] - [lindex $core 0] < 1.0}] "line buffers at the left edge"
        report memories [expr {[lindex $columns 0] < [lindex $columns 1] && [lindex $columns 1] < [lindex $columns 2]}] "previous windows between line buffers and rings"
    }

    foreach pattern {pix_* prior_* post_*} {
        check_side $pattern bottom
    }
    set band [expr {$die_y0 + 32.0}]
    check_side xl_* left $band
    check_side xr_* right $band
} else {
    set copies {}
    for {set copy 0} {$copy < 4} {incr copy} {
        set inst [$block findInst u_strip$copy]
        if {$inst eq "NULL"} {
            report copies 0 "copy u_strip$copy placed"
            continue
        }
        lappend copies [box $inst]
    }
    if {[llength $copies] == 4} {
        for {set copy 1} {$copy < 4} {incr copy} {
            set gap [expr {[lindex $copies $copy 0] - [lindex $copies [expr {$copy - 1}] 2]}]
            report channels [expr {$gap >= 0 && $gap <= 12.0}] [format "channel left of u_strip$copy %.2f um, at most 12" $gap]
            report copies [expr {[lindex $copies $copy 1] == [lindex $copies 0 1]}] "u_strip$copy in the row of u_strip0"
        }
        set strayed 0
        foreach inst $hop_flops {
            regexp {^u_scan_hop(\d)} [$inst getName] -> copy
            lassign [box $inst] x0 y0 x1 y1
            lassign [lindex $copies $copy] cx0 cy0 cx1 cy1
            if {$x0 < $cx0 || $x1 > $cx1 || $y1 > $cy0 || $y0 < $cy0 - 15.0} {
                incr strayed
            }
        }
        report hop_flops [expr {$strayed == 0}] "head and tail flops within 15 um under their copy ($strayed elsewhere)"
        set strip_height [expr {[lindex $copies 0 1] - $die_y0}]
        report copies [expr {$strip_height >= 90.0 && $strip_height <= 120.0}] [format "strip below the copies %.1f um tall" $strip_height]
    }
    foreach pair {u_priordist u_rowdist u_postmerge} {
        check_memory $pair?u_mem0?u_ram right
        check_memory $pair?u_mem1?u_ram left
    }
    foreach pattern {s_pix_* s_prior_* m_post_*} {
        check_side $pattern bottom
    }
    foreach pattern {s_axil_* irq test_mode scan_en scan_clk* scan_in* scan_out*} {
        check_side $pattern left
    }
}

foreach name $pending {
    if {$name ni $missed} {
        puts "FAIL pending row targets.$level.$name, under which nothing fails"
        incr failures
    }
}
if {$failures > 0} {
    puts "check_targets $level: $failures targets missed"
    exit 1
}
if {[llength $missed] > 0} {
    puts "check_targets $level: open, [llength [lsort -unique $missed]] pending targets missed"
    exit 0
}
puts "check_targets $level: all targets met"
exit 0
