source tools/top_layout.tcl
set folder $::env(STAGE_DIR)

# Fillers only, in each threshold's implant, as in the partition.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power -dont_require_terminals

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog $folder/$design.v
set stage_saved 1
write_top_layout $folder/$design.gds $::env(BLOCK_GDS)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/$design.spef
read_parasitics $folder/$design.spef
write_timing_reports final
