add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The third of the die nearest the pin edge is kept free on M6 for the top's buses, so the
# M6 straps, which are the tile's supply pins, fill only the northern two thirds.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set south_third [expr {[ord::dbu_to_microns [$die yMax]] / 3.0}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set strap_pitch 5.4
set strap_width 0.288
set strap_spacing 0.096
set strap_offset [expr {$south_third - $core_bottom + 0.5}]
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set strap_count [expr {int(($core_top - $core_bottom - $strap_offset - $strap_pair) / $strap_pitch) + 1}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The top's M7 straps feed the M6 straps only every 10.8 um, and M6 covers only two thirds
# of the die, so the wide M5 straps carry most of the spread to the cells.
add_pdn_stripe -grid tile -layer M5 -width 0.312 -spacing 1.038 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -number_of_straps $strap_count
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# M6 blockage over the southern third
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] \
  [ord::microns_to_dbu $south_third]
