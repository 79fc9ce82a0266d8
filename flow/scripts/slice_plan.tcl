# Slice plan: the datapath stages lie in columns from west to east in data-flow order, and
# within each column the register bits lie in bands from LSB (south) to MSB (north). Each
# band's registers are fenced in a strip across the column, sized for their area, and the
# rest of the column is left to the stage's logic, the control and later buffers.
set ::slice_bands 4
set ::slice_fill 0.6
set ::pixel_bits 14

proc slice_column {name} {
  if {[regexp {(^|\.)hist_} $name]} { return hist }
  if {[regexp {(^|\.)preadd_} $name]} { return preadd }
  if {[regexp {gen_coef\[([0-9]+)\]\.product_} $name -> index]} { return product$index }
  if {[regexp {(^|\.)tree_} $name]} { return tree }
  if {[regexp {(^|\.)post_} $name]} { return post }
  if {[regexp {(^|\.)(acc|held|sum_out)_} $name]} { return accumulator }
  return ""
}

# register bits by column, with their significance
set block [ord::get_db_block]
set registers {}
set widths {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  set column [slice_column $name]
  if {$column eq ""} continue
  set bit 0
  if {![regexp {^(.*)\[([0-9]+)\][^\]]*$} $name -> word bit]} {
    set word $name
  }
  if {![dict exists $widths $word] || [dict get $widths $word] <= $bit} {
    dict set widths $word [expr {$bit + 1}]
  }
  lappend registers [list $inst $column $word $bit]
}

# Pixel words hold several 14-bit pixels, so their bits are banded by weight in the pixel.
set band_of {}
foreach register $registers {
  lassign $register inst column word bit
  if {$column eq "hist"} {
    set weight [expr {double($bit % $::pixel_bits) / $::pixel_bits}]
  } else {
    set weight [expr {double($bit) / [dict get $widths $word]}]
  }
  set band [expr {min($::slice_bands - 1, int($weight * $::slice_bands))}]
  dict lappend band_of $column,$band $inst
}

# logic of each column: the cells that feed only that column's registers
set owner {}
foreach register $registers {
  lassign $register inst column
  set pending [list [$inst findITerm D]]
  while {[llength $pending]} {
    set pending [lassign $pending input]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} continue
      set key [$driver getName]
      if {[dict exists $owner $key]} {
        if {[dict get $owner $key] ne $column} { dict set owner $key shared }
        continue
      }
      dict set owner $key $column
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} { lappend pending $pin }
      }
    }
  }
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

set column_area {}
foreach register $registers {
  lassign $register inst column
  dict set column_area $column 0.0
}
foreach register $registers {
  lassign $register inst column
  dict set column_area $column [expr {[dict get $column_area $column] + [cell_area $inst]}]
}
dict for {name column} $owner {
  if {$column eq "shared"} continue
  dict set column_area $column [expr {[dict get $column_area $column] + [cell_area [$block findInst $name]]}]
}

# column order and widths
set products [lsort -dictionary [lsearch -all -inline [dict keys $column_area] product*]]
set columns [concat hist preadd $products tree post accumulator]
set total 0
foreach column $columns {
  set total [expr {$total + [dict get $column_area $column]}]
}

set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set band_rows [expr {double([$core dy] / $row_height) / $::slice_bands}]

set left [$core xMin]
set column_left {}
foreach column $columns {
  dict set column_left $column $left
  set sites [expr {int(round([dict get $column_area $column] / $total * [$core dx] / $site_width))}]
  set right [expr {min([$core xMax], $left + $sites * $site_width)}]
  if {$column eq [lindex $columns end]} {
    set right [$core xMax]
  }
  set width [expr {$right - $left}]
  for {set band 0} {$band < $::slice_bands} {incr band} {
    if {![dict exists $band_of $column,$band]} continue
    set members [dict get $band_of $column,$band]
    set area 0.0
    foreach inst $members {
      set area [expr {$area + [cell_area $inst]}]
    }
    set rows [expr {int(ceil($area / $::slice_fill / $width / $row_height))}]
    set first [expr {int($band * $band_rows + ($band_rows - $rows) / 2.0)}]
    set bottom [expr {[$core yMin] + $first * $row_height}]
    set top [expr {$bottom + $rows * $row_height}]

    set name "slice_${column}_band$band"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "slice plan: %-24s %4d registers, x %.2f-%.2f, y %.2f-%.2f um" $name \
      [llength $members] [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] \
      [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
  }
  set left $right
}

# clock gates
# Each gate of a column's registers is fixed at the column's west edge, half way up the core, so
# that its branch of the tree starts where the column's data enters. Gates of one column stack in
# the rows next to it. The settings' gates have no column and are left to the placer.
proc gate_column {gate} {
  set columns {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {![[$sink getMaster] isSequential]} continue
    set column [slice_column [string map {\\ {}} [$sink getName]]]
    if {$column eq ""} { return "" }
    if {[lsearch $columns $column] < 0} { lappend columns $column }
  }
  if {[llength $columns] != 1} { return "" }
  return [lindex $columns 0]
}

proc row_is_free {block left bottom right top} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      return 0
    }
  }
  return 1
}

set rows [$block getRows]
set middle_row [expr {[llength $rows] / 2}]
set column_gates {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set column [gate_column $inst]
  if {$column eq ""} {
    puts "slice plan: gate [$inst getName] left to the placer"
    continue
  }
  dict lappend column_gates $column $inst
}

dict for {column gates} $column_gates {
  set step 0
  foreach gate $gates {
    set width [[$gate getMaster] getWidth]
    set offset [expr {($step + 1) / 2 * (($step % 2) ? 1 : -1)}]
    incr step
    set row [lindex $rows [expr {$middle_row + $offset}]]
    set row_left [[$row getBBox] xMin]
    set bottom [[$row getBBox] yMin]
    set x [expr {$row_left + int(ceil(double([dict get $column_left $column] - $row_left) / $site_width)) * $site_width}]
    while {![row_is_free $block $x $bottom [expr {$x + $width}] [expr {$bottom + $row_height}]]} {
      set x [expr {$x + $site_width}]
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $bottom
    $gate setPlacementStatus FIRM
    puts [format "slice plan: gate %-40s at the head of %-12s x %.3f, y %.3f um" [$gate getName] $column \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $bottom]]
  }
}
