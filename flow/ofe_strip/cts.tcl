set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The tree builder would put the memories on a tree of their own, clocked
# apart from the registers. They leave the clock net here and join
# the register tree one level above its nearest leaf once it is built.
set memories {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    lappend memories $inst [$pin getNet]
    $pin disconnect
}

# Wires are estimated from the extraction rules from here on. The platform's
# wire values put the tree about 90 ps later than extraction does.
estimate_as_extracted
build_clock_tree BUFx12_ASAP7_75t_R {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} $clock_skew_limit

foreach {inst net} $memories {
    hang_above_nearest_leaf [$inst findITerm clk] $net
}
move_clock_buffers_to_straps M5 $clock_buffer_strap_distance
detailed_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(STAGE_DIR)/cts.skew.rpt
report_clock_latency -digits 1 >> $::env(STAGE_DIR)/cts.skew.rpt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
check_constraints
estimate_parasitics -placement

# The chains were stitched by location before the tree, so consecutive flops
# hung on different leaves, and the skew between leaves was bought back with
# hold buffers on the scan hops (2,810 of r12's 4,951 at this stage, m01).
# They are stitched again on the built tree, leaf net by leaf net, before
# any repair sees them.
report_scan_hops tree
scan_restitch_by_leaf $chain_count "scan_in\[%d\]" "scan_out\[%d\]" $scan_chain_order
detailed_placement
check_scan_chains $chain_count
report_scan_hops restitched
estimate_parasitics -placement
write_timing_reports tree

# Setup repair keeps every buffer. It sees no delay in the scan_en tree,
# which case analysis holds constant, and took out 553 buffers there and
# elsewhere, which left inverters driving 23 to 31 pins past the slew limit.
#
# Hold is repaired at both corners. The fast one binds on scan hops and on
# the memories' write data, since the memory's single typical view keeps
# its hold time there.
repair_timing -setup -skip_buffer_removal
with_hold_cells $hold_cells {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
check_macros
global_connect
check_power
check_port_buffers
estimate_parasitics -placement
write_timing_reports cts
report_scan_hops cts
