set design ofe_top
set sdc constraints/ofe_top.func.sdc
set port_buffer BUFx4_ASAP7_75t_R

# Hold in the test modes is repaired in a stage of its own after the tree,
# under the shift constraints: there the tester drives both resets on the
# clock and bypasses their synchronizers, so the paths from the reset pins
# are timed for hold, which the functional constraints leave out. The
# capture mode times the same paths on the same clock pins.
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "testhold"} {
    set sdc constraints/ofe_top.shift.sdc
    set ::clock_tree_built 1
}

# Setup in the capture mode is checked and repaired on routed wires in a
# stage of its own after the ECO (testsetup.tcl).
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "testsetup"} {
    set sdc constraints/ofe_top.capture.sdc
    set ::clock_tree_built 1
}

set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M5-M7
set chain_count 4

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, which power grid analysis needs.
set power_layer_rc {M8 8.4e-3 M9 8.9e-3}

# The copies' inputs are repaired for hold with this much more margin at
# their clock pins, which the repair at SS alone otherwise leaves short at FF.
set copy_hold_uncertainty 40

# Registers that take a copy's output are repaired with this much more
# margin on routed wires. Sign-off read r16's worst such path (copy 0 to the
# east relay) 3 ps above zero at FF against the flow's 10 ps margin, and
# flat timing reads a copy's own paths 4 to 6 ps worse than its view.
set copy_output_hold_uncertainty 15

# Registers behind the data inputs take, in the routed repair (route.tcl),
# the gap between the stage's own port reference register and any register
# whose midway clock arrival lies within this many ps of the routed mean at
# both corners. Sign-off's pick in r29 (u_priordist.done0[2] at FF) stood
# 0.8 ps from the flow's routed mean.
set reference_window 2

# The memories' clock pins get this much more hold margin on routed wires.
set memory_routed_hold_uncertainty 8

# The reset pins' first registers in the test modes get this much more hold
# margin at SS. In r16 axil_rst_n held by 21.5 ps at SS and 1.1 ps at FF:
# the long clock tree and the short path from the pin shrink apart.
set reset_pin_hold_uncertainty 25

# The register port's tree reaches the core tree's mean through a longer
# chain than the core tree's own, and the two scale apart between corners.
# Paths between the two clocks are repaired with this hold uncertainty.
set crossing_hold_uncertainty 28

# Hold repair at the top keeps to buffers: no delay cells are let in
# (with_hold_cells with an empty list changes nothing). With the partition's
# four delay cells (r25) the top's hold cells fell from 7,652 to 5,525 and
# their area from 624 to 367 um2, but the prior stream's input registers,
# padded for hold behind their pins, lost setup at SS (the flow's worst
# 12.4 to 6.7 ps): a delay cell slows more from FF to SS than the buffers it
# replaces, and these ports' windows are narrow. 1.0's margins stand.
set hold_cells {}
