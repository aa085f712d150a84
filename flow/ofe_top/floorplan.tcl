# outline
#
# The copies stand in a row above the strip of top logic and memories. The
# strip is one memory tall with room for pins and wires under it, and the
# row of copies takes its size from the placed partition. The side margin is
# a whole number of M5 and M6 track pitches, since the copies' pins stand on
# their own tracks and the router finds no way into a pin off the top's.
set copy_master [[ord::get_db] findMaster ofe_strip]
set copy_width [microns [$copy_master getWidth]]
set copy_height [microns [$copy_master getHeight]]
set channel 10.8
set side 5.184
set memory_width 16.72
set memory_y 6.48
set copy_y 108.0
set die_width [snap [expr {4 * $copy_width + 3 * $channel + 2 * $side}] 0.432]
set die_height [snap [expr {$copy_y + $copy_height + 2.16}] 0.27]
set margin 1.08
puts "floorplan: die $die_width x $die_height um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# copies, from left to right
for {set copy 0} {$copy < 4} {incr copy} {
    set x [expr {$side + $copy * ($copy_width + $channel)}]
    place_fixed [find_instance u_strip$copy] $x $copy_y R0
}

# memories
#
# Each pair faces its own logic across a gap, over its stream pins: the
# pixel row buffers at the centre, the prior buffers to their left and the
# posterior buffers to their right. The register bank and the test logic keep
# the left end.
set centre [expr {$die_width / 2}]
set pixel_gap 40.0
set pair_gap 30.0
set left_end 40.0
set pixel_left [expr {$centre - $pixel_gap / 2 - $memory_width}]
set pixel_right [expr {$centre + $pixel_gap / 2}]
set prior_centre [expr {($left_end + $pixel_left) / 2}]
set post_centre [expr {($pixel_right + $memory_width + $die_width) / 2}]
proc pair {name centre gap y} {
    upvar memory_width width
    set left [expr {floor(($centre - $gap / 2 - $width) / 0.432) * 0.432}]
    set right [expr {ceil(($centre + $gap / 2) / 0.432) * 0.432}]
    place_fixed [find_memory $name?u_mem0?u_ram] $left $y MY
    place_fixed [find_memory $name?u_mem1?u_ram] $right $y R0
    return [list $left [expr {$right + $width}]]
}
set prior_span [pair u_priordist $prior_centre $pair_gap $memory_y]
set pixel_span [pair u_rowdist $centre $pixel_gap $memory_y]
set post_span [pair u_postmerge $post_centre $pair_gap $memory_y]

# flops wired to a copy's pins of one kind, through buffers and inverters
proc flops_at {copy prefix} {
    set nets {}
    foreach iterm [[find_instance u_strip$copy] getITerms] {
        if {[string match $prefix* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set found {}
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [[$inst getMaster] getName]
                if {[string match DFF* $master]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin getNet] ne $net && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                            lappend further [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return [lsort -unique $found]
}

proc fence {name box flops} {
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    foreach inst $flops {
        $region addInst $inst
    }
    puts "floorplan: [llength $flops] flops in $name"
}

# The head and tail flops of each copy's chains stand under its scan pins,
# so that only a short hop crosses between shift phases.
for {set copy 0} {$copy < 4} {incr copy} {
    set pins {}
    foreach iterm [[find_instance u_strip$copy] getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]] || [string match scan_out* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pins [microns [$box xMin]] [microns [$box xMax]]
        }
    }
    set low [expr {[tcl::mathfunc::min {*}$pins] - 2.0}]
    set high [expr {[tcl::mathfunc::max {*}$pins] + 2.0}]
    fence scan_hop$copy [list $low [expr {$copy_y - 10.0}] $high [expr {$copy_y - 2.16}]] [flops_at $copy scan_]
}

# Each exchange relay stands in the channel between its two copies, level
# with their exchange pins in the bottom band.
for {set copy 0} {$copy < 3} {incr copy} {
    set low [expr {$side + ($copy + 1) * $copy_width + $copy * $channel}]
    set flops [lsort -unique [concat [flops_at $copy xr_] [flops_at [expr {$copy + 1}] xl_]]]
    fence relay$copy [list $low $copy_y [expr {$low + $channel}] [expr {$copy_y + 32.4}]] $flops
}

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 \
    -halo_width_y 2.16

# pins
#
# Streams leave the bottom edge under their memory pairs. Register
# interface, resets, clocks and test pins enter on the left edge beside the
# register bank and the test logic.
set_io_pin_constraint -region bottom:[join $prior_span -] -pin_names [get_ports s_prior_*]
set_io_pin_constraint -region bottom:[join $pixel_span -] -pin_names [get_ports s_pix_*]
set_io_pin_constraint -region bottom:[join $post_span -] -pin_names [get_ports m_post_*]
set_io_pin_constraint -region left:2-[expr {$copy_y - 4}] -pin_names [get_ports {s_axil_* irq clk rst_n axil_clk axil_rst_n test_mode scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

scan_swap_flops scan_en
check_macros
