set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memory has a typical view only, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port budgets
#
# Every port is registered next to its pin on both sides of the boundary,
# so a boundary path is one register in the copy, the pin and the top's
# wire to its own register. The top's part runs across the bottom strip or a
# channel, and for the register fields of copy 3 from the register bank at
# the left end over most of the die's width, so it gets 566 ps (60% of the
# core period). The copy keeps 349 ps for an input buffer and a register, or
# a register and an output buffer, after uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
set_input_delay {*}$outside -max 566 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 566 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
