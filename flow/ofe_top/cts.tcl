source tools/top_layout.tcl
source flow/ofe_top/steps.tcl

set clock_skew_limit 30
set hold_margin 30
set memory_hold_uncertainty 45
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set chain_buffer BUFx4_ASAP7_75t_R
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# The memories leave the clock net here and join the register tree one level
# above its nearest leaf once it is built, as in the partition.
set memories {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    lappend memories $inst [$pin getNet]
    $pin disconnect
}

# The copies' clock pins leave the net too. With them on the register tree,
# the tree builder allowed for their models' tree but clocked the top's
# registers about 80 ps after the copies' own (registers at 740 to 850 ps,
# copy pins at 370 to 420 ps), and setup missed by 309 ps before repair.
# The copies get a branch of their own from the port instead, and the two
# are timed against each other by hand below.
set copy_pins [list [[find_instance u_strip0] findITerm clk]]
foreach copy {1 2 3} {
    lappend copy_pins [[find_instance u_clock_mux$copy/u_mux] findITerm B1]
}
foreach pin $copy_pins {
    $pin disconnect
}

# Each clock multiplexer stands under its copy's clock pin, so that its
# output wire is short.
foreach copy {1 2 3} {
    lassign [box_centre [[[find_instance u_strip$copy] findITerm clk] getBBox]] x y
    set row_y [expr {$y - [dbu 2.16]}]
    [find_instance u_clock_mux$copy/u_mux] setLocation [expr {$x - [dbu 1.0]}] $row_y
    [find_instance u_clock_mux$copy/u_invert] setLocation [expr {$x - [dbu 2.0]}] $row_y
}
detailed_placement

estimate_as_extracted
build_clock_tree BUFx12_ASAP7_75t_SL $tree_buffers $clock_skew_limit

foreach {inst net} $memories {
    hang_above_nearest_leaf [$inst findITerm clk] $net
}

# A memory's clock pin loads its net as much as 50 register clock pins
# (25 fF), and the buffer that drives the net was sized without it. In r13
# one such BUFx4 took 77 ps, and the registers below it came 80 ps after
# the mean of the port registers, against the 47 ps that sign-off allows.
# Each buffer that drives a memory's clock pin becomes the tree's strongest.
set strongest [[ord::get_db] findMaster [lindex $tree_buffers end]]
foreach {inst net} $memories {
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne $strongest} {
            puts "clock: [[$iterm getInst] getName] from [[[$iterm getInst] getMaster] getName] to [$strongest getName] for [$inst getName]"
            [$iterm getInst] swapMaster $strongest
        }
    }
}

# copies' branch, and the shift clocks behind their multiplexers
set clock_net [[block] findNet clk]
set register_root [lindex [$clock_net getITerms] 0]
set port_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set copy_root [add_cell BUFx12_ASAP7_75t_SL copy_clock_root \
    [expr {[microns [$port_box xMax]] + 3.0}] [microns [$port_box yMin]] [list A $clock_net]]
set copy_net [odb::dbNet_create [block] copy_clock]
$copy_net setSigType CLOCK
[$copy_root findITerm Y] connect $copy_net
foreach pin $copy_pins {
    $pin connect $copy_net
}
set branch_nets {copy_clock scan_clk1 scan_clk2 scan_clk3}
foreach copy {1 2 3} {
    lappend branch_nets [[output_net [find_instance u_clock_mux$copy/u_mux]] getName]
}
detailed_placement
build_branch_trees BUFx12_ASAP7_75t_SL $tree_buffers $clock_skew_limit $branch_nets
detailed_placement

# shift trunks
#
# The branch builder led each scan clock from the left edge with one buffer
# about every 155 um, which setup repair then shrank to BUFx2 and BUFx3, as
# the scan clocks carry data in func. In r16 scan_clk3 reached copy 3's pin
# 230 ps after copy 0's. Each trunk is now a row of the tree's strongest
# buffer on a straight line to its multiplexer, kept from repair, and is
# delayed below to copy 0's insertion. The scan clocks stay in the builder's
# call and lose its buffers here, because a call without them built another
# branch for the copies and moved their func pins from 307-324 ps to 348-361 ps.
set trunk_buffer BUFx12_ASAP7_75t_SL
set trunk_spacing 100.0
foreach copy {1 2 3} {
    set port_net [[block] findNet scan_clk$copy]
    set port_box [[lindex [[[block] findBTerm scan_clk$copy] getBPins] 0] getBBox]
    set start_x [expr {[microns [$port_box xMax]] + 3.0}]
    set start_y [microns [$port_box yMin]]
    set sink [[find_instance u_clock_mux$copy/u_mux] findITerm A1]
    set net [$sink getNet]
    while {$net ne $port_net} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
            }
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
    lassign [box_centre [$sink getBBox]] end_x end_y
    set end_x [microns $end_x]
    set end_y [microns $end_y]
    set count [expr {int(ceil(($end_x - $start_x + abs($end_y - $start_y)) / $trunk_spacing))}]
    $sink disconnect
    set net $port_net
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        set name scan_clk${copy}_trunk$index
        set inst [add_cell $trunk_buffer $name \
            [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}] [list A $net]]
        set net [odb::dbNet_create [block] ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
    }
    $sink connect $net
    puts "clock: scan_clk$copy trunk of $count buffers over [format %.1f [expr {$end_x - $start_x}]] um"
}

detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
check_top_constraints
estimate_parasitics -placement

# The multiplexers and the distance from the port leave copy 0 up to 130 ps
# ahead of copy 3, so each copy's pin is delayed to the latest. One buffer
# at a copy's pin adds about 50 ps, so a copy less than 30 ps early is left
# as it is: in r14 copies 1 and 2, 15 ps early, came 36 ps late behind one.
set copy_arrivals [lmap copy {0 1 2 3} {late_clock_arrival [get_pins u_strip$copy/clk] core_clk}]
set latest [tcl::mathfunc::max {*}$copy_arrivals]
foreach copy {0 1 2 3} arrival $copy_arrivals {
    if {$latest - $arrival > 30.0} {
        delay_tree [get_pins u_strip$copy/clk] copy${copy}_delay core_clk [expr {$latest - $arrival}] $chain_buffer
    }
}

# The copies' registers are clocked at their pin plus the model's tree. The
# branch that arrives early is delayed until the copies' registers and the
# top's meet on average, and the register port's tree until it meets the
# core clock's, as the two clocks are timed as synchronous.
set register_mean [mean [register_arrivals core_clk]]
set copy_mean [mean [lmap copy {0 1 2 3} {late_clock_arrival [get_pins u_strip$copy/clk] core_clk}]]
set copy_latency [copy_tree_latency]
puts [format "clock: top registers at %.1f ps, copy pins at %.1f ps, copy trees %.1f ps" $register_mean $copy_mean $copy_latency]
set gap [expr {$register_mean - $copy_mean - $copy_latency}]
if {$gap > 0} {
    delay_tree [get_pins copy_clock_root/A] copy_delay core_clk $gap $chain_buffer
} else {
    set root_name "[[$register_root getInst] getName]/[[$register_root getMTerm] getName]"
    delay_tree [get_pins $root_name] register_delay core_clk [expr {-$gap}] $chain_buffer
    set register_mean [mean [register_arrivals core_clk]]
}
set axil_root [lindex [[[block] findNet axil_clk] getITerms] 0]
set axil_gap [expr {$register_mean - [mean [register_arrivals axil_clk]]}]
delay_tree [get_pins "[[$axil_root getInst] getName]/[[$axil_root getMTerm] getName]"] axil_delay axil_clk $axil_gap $chain_buffer
detailed_placement

# shift phases at the copies' pins
#
# Copy 0 shifts on the func path, so its pin sets the insertion that each
# scan clock is delayed to, in front of its multiplexer. Every buffer from
# the port to the multiplexer is then kept from repair, which sees the scan
# clocks as data in func.
# one delay buffer adds about 35 ps, so a trunk less than 15 ps early stays
set shift_step 15.0
read_constraints constraints/ofe_top.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set shift_target [late_clock_arrival [get_pins u_strip0/clk] shift_clk0]
foreach copy {1 2 3} {
    set edge [sta::time_sta_ui [lindex [[sta::find_clock shift_clk$copy] waveform] 0]]
    set early [expr {$shift_target - ([late_clock_arrival [get_pins u_strip$copy/clk] shift_clk$copy] - $edge)}]
    if {$early > $shift_step} {
        delay_tree [get_pins u_clock_mux$copy/u_mux/A1] shift${copy}_delay shift_clk$copy $early $chain_buffer
    }
    set iterm [[find_instance u_clock_mux$copy/u_mux] findITerm A1]
    while {[set net [$iterm getNet]] ne [[block] findNet scan_clk$copy]} {
        $net setSigType CLOCK
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
            }
        }
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [$net getName]]
        set iterm [$inst findITerm A]
    }
}
set shift_arrivals [list $shift_target]
foreach copy {1 2 3} {
    set edge [sta::time_sta_ui [lindex [[sta::find_clock shift_clk$copy] waveform] 0]]
    lappend shift_arrivals [expr {[late_clock_arrival [get_pins u_strip$copy/clk] shift_clk$copy] - $edge}]
}
puts [format "clock: shift insertion at the copies' pins %s ps, spread %.1f ps" \
    [join [lmap arrival $shift_arrivals {format %.1f $arrival}] " / "] \
    [expr {[tcl::mathfunc::max {*}$shift_arrivals] - [tcl::mathfunc::min {*}$shift_arrivals]}]]
detailed_placement

read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(STAGE_DIR)/cts.skew.rpt
report_clock_latency -digits 1 >> $::env(STAGE_DIR)/cts.skew.rpt
report_copy_clocks $::env(STAGE_DIR)/cts.skew.rpt
write_timing_reports tree

# The memory has one view for all corners, so its pins get more hold margin
# while hold is repaired, as in the partition. The copies' clock pins get a
# margin of their own.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set copy_clocks [get_pins u_strip*/clk]
set_clock_uncertainty -hold $memory_hold_uncertainty $memory_clocks
set_clock_uncertainty -hold $copy_hold_uncertainty $copy_clocks
hold_margin_between_clocks $crossing_hold_uncertainty
# Setup repair keeps every buffer, as in the partition: it sees no delay in
# the scan_en tree, which case analysis holds constant, and in r13 it left
# 32 scan-enable pins of the prior distributor at 0.37 ns slew.
repair_timing -setup -skip_buffer_removal
with_hold_cells $hold_cells {
    repair_timing -hold -hold_margin $hold_margin
}
join_scan_hop_inputs
unset_clock_uncertainty -hold $memory_clocks
unset_clock_uncertainty -hold $copy_clocks
drop_margin_between_clocks
detailed_placement
check_placement -verbose
check_macros
global_connect
check_power -dont_require_terminals
estimate_parasitics -placement
write_timing_reports cts
