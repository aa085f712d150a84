# outline
#
# The die is 1.6 times as tall as it is wide and holds the synthesized
# netlist at 52% utilization, with scan flops, taps and repair buffers
# counted in. The memories stand on the 30 um bottom band, so the height
# above the memory stack holds logic across the whole width.
set row 0.27
set site 0.054
set margin 1.08
set memory_width 16.72
set memory_height 84.0
set halo 2.16
set band_top 32.4
set aspect 1.6

set scan_growth 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set wider [expr {[[[ord::get_db] findMaster $twin] getWidth] - [$master getWidth]}]
        set scan_growth [expr {$scan_growth + [microns $wider] * [microns [$master getHeight]]}]
    }
}
set repair_growth 1.08
set least_channel 20.0
set placed_area [expr {([standard_cell_area] + $scan_growth) * $repair_growth}]
set core_area [expr {($placed_area + [macro_area]) / $utilization}]

# The margins count in the die's aspect: with the core height written as
# aspect * (width + 2 * margin) - 2 * margin, the core width solves a
# quadratic.
set extra [expr {2 * $margin * ($aspect - 1)}]
set core_width [expr {(sqrt($extra * $extra + 4 * $aspect * $core_area) - $extra) / (2 * $aspect)}]
set core_width [expr {max($core_width, 3 * $memory_width + 2 * $least_channel)}]
set core_width [snap $core_width 0.432]
set stack_height [expr {$band_top - $margin + 2 * $memory_height + $halo}]
set core_height [expr {max($aspect * ($core_width + 2 * $margin) - 2 * $margin, $stack_height)}]
set core_height [snap $core_height $row]
puts [format "floorplan: core %.2f x %.2f um, %.0f um2 of cells expected" $core_width $core_height $placed_area]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# memory columns
#
# Line buffers sit at the left edge, flipped so that their pins face the
# front end. Previous windows and prediction rings keep their pins on the
# left. The channel between the line buffers and the previous windows holds
# the front end and tensor, the one right of the previous windows the solve,
# Kalman and ring access logic. Each column stands on the band, and every
# memory keeps to the site and row grid.
set lower_y $band_top
set upper_y [expr {$band_top + [snap [expr {$memory_height + $halo}] $row]}]
set left_x $margin
set right_x [expr {$margin + floor(($core_width - $memory_width) / $site + 1e-9) * $site}]
set channel [expr {($core_width - 3 * $memory_width) / 2}]
set centre_x [expr {floor(($left_x + $memory_width + $channel) / 0.432) * 0.432}]

place_fixed [find_memory u_linebuf?u_mem0?u_ram] $left_x $lower_y MY
place_fixed [find_memory u_linebuf?u_mem1?u_ram] $left_x $upper_y MY
place_fixed [find_memory u_prevwin?u_mem0?u_ram] $centre_x $lower_y R0
place_fixed [find_memory u_prevwin?u_mem1?u_ram] $centre_x $upper_y R0
place_fixed [find_memory u_ring?u_mem0?u_ram] $right_x $lower_y R0
place_fixed [find_memory u_ring?u_mem1?u_ram] $right_x $upper_y R0

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# pins
#
# Streams enter and leave on the bottom edge below the units they feed.
# Exchange links stay within the bottom band on the left and right edges,
# facing the neighbouring copies. Register fields, reset, strip index and the
# scan pins sit at the bottom left, towards the register bank of the top.
set band_pins [expr {$band_top - 2.0}]
proc bottom {from to} {
    upvar die_width width
    return "bottom:[format %.2f [expr {$from * $width}]]-[format %.2f [expr {$to * $width}]]"
}
set_io_pin_constraint -region left:2-$band_pins -pin_names [get_ports xl_*]
set_io_pin_constraint -region right:2-$band_pins -pin_names [get_ports xr_*]
set_io_pin_constraint -region [bottom 0.02 0.16] -pin_names [get_ports {cfg_* stat_* strip_index* rst_n scan_*}]
set_io_pin_constraint -region [bottom 0.16 0.44] -pin_names [get_ports pix_*]
set_io_pin_constraint -region [bottom 0.44 0.70] -pin_names [get_ports {prior_* clk}]
set_io_pin_constraint -region [bottom 0.70 0.98] -pin_names [get_ports post_*]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set_io_pin_constraint -group -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

scan_swap_flops scan_en
check_macros
