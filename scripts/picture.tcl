# usage: DEF, LEF_FILES and IMAGE in the environment
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# The viewer leaves out cells of less than a few pixels, so at this scale
# the standard cells show as their placement density instead.
set die [[ord::get_db_block] getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDefUnits])}]
gui::set_heatmap Placement GridX 2.16
gui::set_heatmap Placement GridY 2.16
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement Alpha 90

save_image -resolution [expr {$longest / 800}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
