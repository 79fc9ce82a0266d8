# After the grid is built.
source [file join [file dirname [info script]] top_geometry.tcl]

# The M6 obstructions over the tiles only kept the top's M6 straps off them while the grid was
# built (see top_pdn.tcl). They go now, so the router may use the tiles' free third of M6.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "afs_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"
      && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $tile_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $tile_boxes]} {
  error "removed $removed M6 obstructions for [llength $tile_boxes] tiles"
}

# The M9 straps of each rail repeat every 8 um, but the grid stops at the core, 2.7 um inside the
# die. Where the next strap of a rail still fits inside the die, it is added with the M8 straps of
# its rail carried out to it, so that a bump column that lies over the die's edge reaches the grid.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set die [$block getDieArea]
set tech [$db getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set m9_pitch [ord::microns_to_dbu 8.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m9_boxes [strap_boxes $net M9]
  set m8_boxes [strap_boxes $net M8]
  set last [lindex [lsort -integer -decreasing [lmap box $m9_boxes { $box xMin }]] 0]
  set sample [lindex $m9_boxes 0]
  set width [expr {[$sample xMax] - [$sample xMin]}]
  set x_min [expr {$last + $m9_pitch}]
  set x_max [expr {$x_min + $width}]
  if {$x_max > [$die xMax]} {
    continue
  }
  # the via that the grid put at this rail's M8 and M9 crossings
  set crossing_via ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
        set crossing_via [$box getBlockVia]
        break
      }
    }
    if {$crossing_via ne ""} break
  }
  if {$crossing_via eq ""} {
    error "no M8 to M9 via on $net_name"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $m9 $x_min [$sample yMin] $x_max [$sample yMax] STRIPE
  set x_centre [expr {($x_min + $x_max) / 2}]
  set joined 0
  foreach box $m8_boxes {
    if {[$box yMin] >= [$sample yMin] && [$box yMax] <= [$sample yMax]} {
      odb::dbSBox_create $swire $m8 [$box xMax] [$box yMin] $x_max [$box yMax] STRIPE
      odb::dbSBox_create $swire $crossing_via $x_centre [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr joined
    }
  }
  puts "Edge strap: $net_name M9 at x = [ord::dbu_to_microns $x_centre] um, joined to $joined M8 straps"
}
