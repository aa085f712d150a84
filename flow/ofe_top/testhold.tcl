source tools/top_layout.tcl

# Hold in the test modes, after the tree and before routing. This stage reads
# the shift constraints (setup.tcl): the tester drives both resets on the
# clock and their synchronizers are bypassed, so the paths from the reset pins
# to the synchronizers' first stages and to the reset roots have a hold
# check here, which the functional constraints leave out. In r13 they missed
# by up to 67.9 ps at SS and 37.8 ps at FF in shift and capture alike, as
# the capture mode times the same paths on the same clock pins. The shift
# hops between the copies' phases are repaired here too.
#
# The slow corner alone is timed, where the reset paths miss most, as in
# the tree's stage. Hold at the fast corner is repaired on routed wires,
# where the functional paths it binds on are the same in every mode; a
# repair here at both corners put 6,362 buffers on them, chains of them
# before the memories' inputs, and setup then missed by 195 ps.
set test_hold_margin 30

estimate_parasitics -placement
write_timing_reports testhold_before

# the shift constraints' own hold uncertainty, to which the margin adds
set shift_hold_uncertainty 8
set reset_clocks [register_clocks_behind [get_ports {rst_n axil_rst_n}]]
puts "testhold: [llength $reset_clocks] registers behind the reset pins get $reset_pin_hold_uncertainty ps more hold margin"
set_clock_uncertainty -hold [expr {$shift_hold_uncertainty + $reset_pin_hold_uncertainty}] $reset_clocks
with_hold_cells $hold_cells {
    repair_timing -hold -hold_margin $test_hold_margin
}
unset_clock_uncertainty -hold $reset_clocks
detailed_placement
check_placement -verbose
check_macros
global_connect
check_power -dont_require_terminals
estimate_parasitics -placement
write_timing_reports testhold
