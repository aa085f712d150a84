set folder $::env(STAGE_DIR)

# Fillers only, in each threshold's implant: decaps placed after routing can
# break spacing to its wires.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog $folder/$design.v
set stage_saved 1
write_layout $folder/$design.gds

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/$design.spef
read_parasitics $folder/$design.spef
write_timing_reports final
