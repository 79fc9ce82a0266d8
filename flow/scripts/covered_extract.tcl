# inputs
set mode $::env(COVER_MODE)
set inputs [list $::env(COVER_DB) $::env(COVER_RULES)]
switch -- $mode {
  bare - pattern {}
  top - envelope - tiles { lappend inputs $::env(COVER_SOURCE_DB) }
  default { error "COVER_MODE is $mode, not one of bare, pattern, top, envelope, tiles" }
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing input $file"
  }
}
set spef $::env(COVER_SPEF)
file mkdir [file dirname $spef]
file delete -force $spef

read_db $::env(COVER_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Every aggressor wire goes on one net that no cell or port connects to, so the tile and top
# netlists never see it and each capacitor to it stays a coupling capacitor in the SPEF.
set aggressor_name [expr {[info exists ::env(COVER_NET)] ? $::env(COVER_NET) : "cover_$mode"}]
if {[$block findNet $aggressor_name] ne "NULL"} {
  error "the layout already has a net $aggressor_name"
}

proc wire_shapes {block layers} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} continue
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc placed {box orient width height x y} {
  lassign $box xl yl xh yh
  switch -- $orient {
    R0 { return [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]] }
    MX { return [list [expr {$x + $xl}] [expr {$y + $height - $yh}] [expr {$x + $xh}] [expr {$y + $height - $yl}]] }
    MY { return [list [expr {$x + $width - $xh}] [expr {$y + $yl}] [expr {$x + $width - $xl}] [expr {$y + $yh}]] }
    R180 { return [list [expr {$x + $width - $xh}] [expr {$y + $height - $yh}] [expr {$x + $width - $xl}] [expr {$y + $height - $yl}]] }
  }
  error "orientation $orient is not handled"
}

proc unplaced {box orient width height x y} {
  lassign $box xl yl xh yh
  set local [list [expr {$xl - $x}] [expr {$yl - $y}] [expr {$xh - $x}] [expr {$yh - $y}]]
  return [placed $local $orient $width $height 0 0]
}

# host wires binned by layer and 1 um square, to find copied wires that would land on them
set bin 1000
proc bin_shapes {shapes} {
  global bin
  set bins [dict create]
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
      for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
        dict lappend bins "$layer $i $j" [lrange $shape 1 end]
      }
    }
  }
  return $bins
}

proc overlaps {bins layer xl yl xh yh} {
  global bin
  for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
    for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
      if {![dict exists $bins "$layer $i $j"]} continue
      foreach box [dict get $bins "$layer $i $j"] {
        lassign $box a b c d
        if {$xl < $c && $a < $xh && $yl < $d && $b < $yh} { return 1 }
      }
    }
  }
  return 0
}

# Each rectangle becomes a path of the layer's own width along its long side, which is
# exact for every wire of both levels (all of default width) and drops nothing but vias.
proc add_path {encoder layer xl yl xh yh} {
  global tech
  set tech_layer [$tech findLayer $layer]
  set width [$tech_layer getWidth]
  set half [expr {$width / 2}]
  if {$xh - $xl >= $yh - $yl} {
    if {$xh - $xl < $width} { return 0 }
    set y [expr {($yl + $yh) / 2}]
    set from [list [expr {$xl + $half}] $y]
    set to [list [expr {$xh - $half}] $y]
  } else {
    if {$yh - $yl < $width} { return 0 }
    set x [expr {($xl + $xh) / 2}]
    set from [list $x [expr {$yl + $half}]]
    set to [list $x [expr {$yh - $half}]]
  }
  $encoder newPath $tech_layer ROUTED
  $encoder addPoint {*}$from
  $encoder addPoint {*}$to
  return 1
}

# A copied wire that overlaps a wire of the layout on its own layer is left out. This happens
# only where the top's wires land on tile pins, and would otherwise short two nets.
proc copy {bins layer box} {
  global boxes tally
  if {[overlaps $bins $layer {*}$box]} {
    dict incr tally "$layer overlapping"
  } else {
    lappend boxes [list $layer {*}$box]
  }
}

set boxes {}
set tally [dict create]
set copy_layers {M1 M2 M3 M4 M5 M6 M7}
if {$mode in {top pattern envelope}} {
  set bins [bin_shapes [wire_shapes $block $copy_layers]]
}

# one wire on every track of each routing obstruction, which is the third of M6 that the
# tile leaves to the top
if {$mode in {pattern envelope}} {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set tech_layer [$box getTechLayer]
    if {$tech_layer eq "NULL"} continue
    set layer [$tech_layer getName]
    set half [expr {[$tech_layer getWidth] / 2}]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      foreach y [$grid getGridY] {
        if {$y - $half < [$box yMin] || $y + $half > [$box yMax]} continue
        copy $bins $layer [list [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]]
      }
    } else {
      foreach x [$grid getGridX] {
        if {$x - $half < [$box xMin] || $x + $half > [$box xMax]} continue
        copy $bins $layer [list [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]]
      }
    }
    puts "pattern on $layer over [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# the top's wires over one placed tile (top), or over all of them at once (envelope), moved
# into the tile's coordinates
if {$mode in {top envelope}} {
  set source [odb::dbDatabase_create]
  odb::read_db $source $::env(COVER_SOURCE_DB)
  set top [[$source getChip] getBlock]
  set instances {}
  if {$mode eq "top"} {
    set instance [$top findInst $::env(COVER_INSTANCE)]
    if {$instance eq "NULL"} {
      error "no instance $::env(COVER_INSTANCE) in [$top getName]"
    }
    lappend instances $instance
  } else {
    foreach instance [$top getInsts] {
      if {[[$instance getMaster] getName] eq [$block getName]} {
        lappend instances $instance
      }
    }
  }
  if {![llength $instances]} {
    error "no instance of [$block getName] in [$top getName]"
  }
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set top_shapes [wire_shapes $top $copy_layers]
  foreach instance $instances {
    set frame [$instance getBBox]
    set x [$frame xMin]
    set y [$frame yMin]
    foreach shape $top_shapes {
      lassign $shape layer xl yl xh yh
      set xl [expr {max($xl, [$frame xMin])}]
      set yl [expr {max($yl, [$frame yMin])}]
      set xh [expr {min($xh, [$frame xMax])}]
      set yh [expr {min($yh, [$frame yMax])}]
      if {$xl >= $xh || $yl >= $yh} continue
      set box [unplaced [list $xl $yl $xh $yh] [$instance getOrient] $width $height $x $y]
      copy $bins $layer $box
    }
  }
  puts "top wires over [llength $instances] instances of [$block getName]"
}

# every tile's own wires, placed as each instance is
if {$mode eq "tiles"} {
  set source [odb::dbDatabase_create]
  odb::read_db $source $::env(COVER_SOURCE_DB)
  set tile [[$source getChip] getBlock]
  set tile_name [$tile getName]
  set die [$tile getDieArea]
  set width [$die dx]
  set height [$die dy]
  set tile_shapes [wire_shapes $tile $copy_layers]
  set instances {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq $tile_name} {
      lappend instances $instance
    }
  }
  if {![llength $instances]} {
    error "no instance of $tile_name in [$block getName]"
  }
  set host {}
  foreach shape [wire_shapes $block $copy_layers] {
    lassign $shape layer xl yl xh yh
    foreach instance $instances {
      set frame [$instance getBBox]
      if {$xl < [$frame xMax] && [$frame xMin] < $xh && $yl < [$frame yMax] && [$frame yMin] < $yh} {
        lappend host $shape
        break
      }
    }
  }
  set bins [bin_shapes $host]
  foreach instance $instances {
    set frame [$instance getBBox]
    foreach shape $tile_shapes {
      set box [placed [lrange $shape 1 end] [$instance getOrient] $width $height [$frame xMin] [$frame yMin]]
      copy $bins [lindex $shape 0] $box
    }
  }
  puts "tile wires from $tile_name on [llength $instances] instances"
}

# aggressor net
set added 0
if {$mode ne "bare"} {
  set aggressor [odb::dbNet_create $block $aggressor_name]
  $aggressor setSigType SIGNAL
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $aggressor]
  foreach box $boxes {
    set count [add_path $encoder {*}$box]
    dict incr tally "[lindex $box 0] added" $count
    incr added $count
  }
  $encoder end
  foreach key [lsort [dict keys $tally]] {
    puts "$aggressor_name $key [dict get $tally $key]"
  }
  if {!$added} {
    error "no aggressor wire was added"
  }
}

# sign-off's cut resistances and extraction
set cuts [expr {[info exists ::env(COVER_CUTS)] ? $::env(COVER_CUTS) : {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}}]
dict for {layer ohms} $cuts {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
# Sign-off's threshold of 0.1 fF grounds or drops nearly all of the coupling to the aggressor,
# so the covered runs set COVER_THRESHOLD to 0. The default reproduces sign-off's SPEF.
set threshold [expr {[info exists ::env(COVER_THRESHOLD)] ? $::env(COVER_THRESHOLD) : 0.1}]
extract_parasitics -ext_model_file $::env(COVER_RULES) -coupling_threshold $threshold
write_spef $spef

# coupling to the aggressor, and the aggressor's own section taken out
# The extractor writes that section with an empty *CONN, which the timer's SPEF reader rejects.
if {$mode ne "bare"} {
  set index ""
  set net ""
  set couplings 0
  set source [open $spef]
  set target [open $spef.part w]
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {$index eq "" && [llength $fields] == 2 && [lindex $fields 1] eq $aggressor_name} {
      set index [lindex $fields 0]
    } elseif {[lindex $fields 0] eq "*D_NET"} {
      set net [lindex $fields 1]
    } elseif {$index ne "" && $net ne $index && [llength $fields] == 4
              && ([string match "$index:*" [lindex $fields 1]] || [string match "$index:*" [lindex $fields 2]])} {
      incr couplings
    }
    if {$index eq "" || $net ne $index} {
      puts $target $line
    } elseif {[lindex $fields 0] eq "*END"} {
      set net ""
      gets $source
    }
  }
  close $source
  close $target
  file rename -force $spef.part $spef
  if {!$couplings} {
    error "$spef holds no coupling capacitor to $aggressor_name"
  }
  puts "$spef: $couplings coupling capacitors to $aggressor_name"
}
