source [file join [file dirname [info script]] top_geometry.tcl]

# tile array
foreach inst [$block getInsts] {
  if {![regexp {u_tile_r([0-3])_l([0-3])$} [$inst getName] -> band lane]} continue
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns [lindex $column_x $lane]] [ord::dbu_to_microns [lindex $row_y $band]]] \
    -orientation [lindex $row_orient $band]
}

# record SRAMs beside their bands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {u_sram_b[^0-9]*([0-3])} [$inst getName] -> band]} {
    error "SRAM [$inst getName] names no band"
  }
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns $sram_x] [ord::dbu_to_microns [lindex $sram_y $band]]] \
    -orientation R0
}

# every macro where the grids put it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    error "macro [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] is off the placement grid"
  }
}

# keep-outs
# Rows in the gaps of about 2.2 um are too short for taps, so the gaps beside the tiles hold no cells.
for {set band 0} {$band < 4} {incr band} {
  set y [lindex $row_y $band]
  for {set lane 0} {$lane < 3} {incr lane} {
    set x [expr {[lindex $column_x $lane] + $tile_width}]
    odb::dbBlockage_create $block $x $y [expr {$x + $column_gap}] [expr {$y + $tile_height}]
  }
}
set y [expr {[lindex $row_y 1] + $tile_height}]
odb::dbBlockage_create $block [lindex $column_x 0] $y $array_right [expr {$y + $pair_gap}]
set y [expr {[lindex $sram_y 1] + $sram_height}]
odb::dbBlockage_create $block $sram_x $y [$core xMax] [lindex $sram_y 2]

# west strip
# The pixel input and broadcast registers are held in the west strip, next to the pixel pins,
# because their loads along the pin channels would else pull them east, away from the zeroing
# logic that they share.
set west_strip [odb::dbRegion_create $block west_strip]
$west_strip setRegionType INCLUSIVE
odb::dbBox_create $west_strip [$core xMin] [$core yMin] [lindex $column_x 0] [$core yMax]
set west_group [odb::dbGroup_create $west_strip west_strip]
foreach inst [$block getInsts] {
  if {[string match u_pixel_input.* [$inst getName]] || [string match u_broadcast.* [$inst getName]]} {
    $west_group addInst $inst
  }
}

