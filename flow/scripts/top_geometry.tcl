set block [ord::get_db_block]
set db [ord::get_db]

# placement grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# macro sizes
set tile_master [$db findMaster afs_tile]
set sram_master [$db findMaster fakeram_256x64]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
if {$tile_height % $row_height != 0 || $tile_width % $site_width != 0} {
  error "afs_tile ([ord::dbu_to_microns $tile_width] x [ord::dbu_to_microns $tile_height] um) is off the placement grid"
}

# macro grids
# A macro x is on the site grid and on the M5 tracks (0.432 um), so the tile pins meet the top's
# tracks. An SRAM y is on a row and on the M4 tracks (2.16 um), which its left-edge pins use.
proc common_multiple {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}
set tech [$db getTech]
set macro_step_x [common_multiple $site_width [[$tech findLayer M5] getPitch]]
set macro_step_y [common_multiple $row_height [[$tech findLayer M4] getPitch]]

# array spacing in rows and sites
set channel [expr {37 * $row_height}]
set pair_gap [expr {8 * $row_height}]
set west_edge [expr {[$core xMin] + 380 * $site_width}]
set west_edge [expr {(($west_edge + $macro_step_x - 1) / $macro_step_x) * $macro_step_x}]
set column_pitch [expr {$tile_width + 40 * $site_width}]
set column_pitch [expr {(($column_pitch + $macro_step_x - 1) / $macro_step_x) * $macro_step_x}]
set column_gap [expr {$column_pitch - $tile_width}]

# tile rows, south to north
set row_y [list [$core yMin]]
lappend row_y [expr {[lindex $row_y 0] + $tile_height + $channel}]
lappend row_y [expr {[lindex $row_y 1] + $tile_height + $pair_gap}]
lappend row_y [expr {[lindex $row_y 2] + $tile_height + $channel}]
set row_orient {MX R0 MX R0}
set array_top [expr {[lindex $row_y 3] + $tile_height}]

# tile columns, west to east
set column_x {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend column_x [expr {$west_edge + $lane * $column_pitch}]
}
set array_right [expr {[lindex $column_x 3] + $tile_width}]

# SRAM column against the east core edge
# Each SRAM stands at the foot of its band row, or higher where the SRAM below is in the way.
# The gap above SRAM 0 takes the statistics pins and the gap above SRAM 2 the lens and scan outputs.
set sram_x [expr {[$core xMin] + (([$core xMax] - [$core xMin] - $sram_width) / $site_width) * $site_width}]
set sram_gaps [list 0 [ord::microns_to_dbu 8] [ord::microns_to_dbu 0.5] [ord::microns_to_dbu 6]]
set sram_y {}
set stack_top [$core yMin]
for {set band 0} {$band < 4} {incr band} {
  set y [expr {max([lindex $row_y $band], $stack_top + [lindex $sram_gaps $band])}]
  set y [expr {(($y + $macro_step_y - 1) / $macro_step_y) * $macro_step_y}]
  lappend sram_y $y
  set stack_top [expr {$y + $sram_height}]
}
if {$stack_top > [$core yMax]} {
  error "the SRAM column needs [ord::dbu_to_microns [expr {$stack_top - [$core yMin]}]] um of core height"
}

# strips left for standard cells
set east_strip [expr {$sram_x - $array_right}]
set north_strip [expr {[$core yMax] - $array_top}]
if {$east_strip < [ord::microns_to_dbu 20] || $north_strip < [ord::microns_to_dbu 15]} {
  error "the core leaves [ord::dbu_to_microns $east_strip] um east and [ord::dbu_to_microns $north_strip] um north of the array"
}
