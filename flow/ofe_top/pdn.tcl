add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the top's own cells. M7 straps run over
# everything and land on each copy's M6 supply pins; the M8 and M9 meshes
# carry power from the bumps and nothing else.
#
# M7: 36 pairs of straps to each copy pitch (4.656 um for 167.616 um), so
# that every copy meets its straps in the same places and is fed alike. A
# VDD and a VSS strap stand either side of each copy's centre line, the
# pattern thus symmetric about every copy. r13's straps at 9.6 um fell
# anywhere on the copies, 0 to 4.8 um from where a copy's current meets its
# pin, and the top's func drop reached 4.1% (25.9 mV) at copy 1.
#
# M8 and M9: r13's straps of 1.6 um at a 12.8 um pitch covered an eighth of
# the area for each rail, and the spreading from each bump through them took
# most of that drop. Straps of 1.92 um (the rule's widest is 2 um) with the
# 1 um long-edge spacing, at a 6 um pitch, cover a third for each rail.
set m7_width 0.544
set m7_spacing 0.544
set m7_per_copy 36
set mesh_width 1.92
set mesh_spacing 1.08
set mesh_pitch 6.0

set copy0 [find_instance u_strip0]
set copy1 [find_instance u_strip1]
set copy_pitch [microns [expr {[lindex [$copy1 getLocation] 0] - [lindex [$copy0 getLocation] 0]}]]
set m7_pitch [expr {$copy_pitch / $m7_per_copy}]
set copy_centre [microns [expr {([[$copy0 getBBox] xMin] + [[$copy0 getBBox] xMax]) / 2}]]
set core_x [microns [[[block] getCoreArea] xMin]]
# The offset places the first strap's centre line; the pair's centre then
# lies half their centre distance further on.
set pair_step [expr {$m7_width + $m7_spacing}]
set m7_offset [expr {fmod($copy_centre - $pair_step / 2 - $core_x, $m7_pitch)}]
puts [format "pdn: M7 pitch %.3f um, first strap %.3f um from the core edge" $m7_pitch $m7_offset]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# copies: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name copies -voltage_domains CORE -macro -cells ofe_strip
add_pdn_connect -grid copies -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
# The top has no supply pins yet: its grid is fed at the bumps, so the check
# asks only that each net is one connected whole.
check_power -floorplanning -dont_require_terminals
