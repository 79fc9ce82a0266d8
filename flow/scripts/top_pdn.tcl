source [file join [file dirname [info script]] top_geometry.tcl]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and strip straps
# M6 strap pairs (0.288 um straps, 0.5 um apart) repeat every 10.8 um, so that no cell of the strips
# is more than about 5.4 um of M5 from an M6 strap. The tiles keep their free third of M6 for the
# top's buses: an M6 obstruction over each tile keeps the straps off them while the grid is built,
# and top_post_pdn.tcl removes it. The offset centres one pair on the middle of pin channel A;
# channel B, 75.6 um higher, then holds one as well.
set channel_a [expr {[lindex $row_y 0] + $tile_height + $channel / 2 - [$core yMin]}]
set m6_offset [expr {[ord::dbu_to_microns $channel_a] - 0.538 - 3 * 10.8}]
set m6 [$tech findLayer M6]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.5 -pitch 10.8 -offset $m6_offset

# mesh over the whole die
# M7 keeps the pitch of 10.8 um at which the tiles' supply straps are fed. M8 and M9 carry no
# signals, so their straps are 1.8 um wide (the layers allow 2.0) with a pair every 8 um, and a
# bump's 16 um pad always lies over a whole strap of its rail.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 straps meet the M7 mesh
define_pdn_grid -name tile -macro -cells afs_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps over each macro reach its M4 rails, and M6 straps every 2.7 um carry
# the supply to them from M7
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.7
add_pdn_stripe -grid sram -layer M6 -width 0.576 -spacing 0.774 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
