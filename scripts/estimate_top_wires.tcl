foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(TOP_DEF)

# Nets of ideal clocks get no estimate, and the tree is built.
read_sdc constraints/ofe_top.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)

# cells without a connection (taps) carry no timing
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(TOP_NETLIST)
