source [file join [file dirname [info script]] top_geometry.tcl]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and strip straps
# M6 straps sit only between tile rows, so the free third of M6 over each tile stays for the
# top's buses. Their pitch is half the distance between the two pin channels, which puts one
# VDD and VSS pair in each channel, one in the gap between the row pairs and one in the north strip.
# The offset centres each pair (0.288 um straps, 0.5 um apart) on the middle of channel A.
set channel_a [expr {[lindex $row_y 0] + $tile_height + $channel / 2 - [$core yMin]}]
set channel_b [expr {[lindex $row_y 2] + $tile_height + $channel / 2 - [$core yMin]}]
set m6_pitch [ord::dbu_to_microns [expr {($channel_b - $channel_a) / 2}]]
set m6_offset [expr {[ord::dbu_to_microns $channel_a] - 0.538}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.5 -pitch $m6_pitch -offset $m6_offset

# mesh over the whole die
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.4 -pitch 24.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.4 -pitch 24.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 straps meet the M7 mesh
define_pdn_grid -name tile -macro -cells afs_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps over each macro reach its M4 rails
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.7
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
