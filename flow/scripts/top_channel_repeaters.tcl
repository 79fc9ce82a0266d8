# planned repeaters on the channel buses
# Repair strings ten or so small inverters, some 40 um apart, along each 290 um channel net, and
# a weak driver on a line that is two thirds coupling is what crosstalk moves most. Every net tree
# that reaches a tile pin and spans more than 60 um is rebuilt: one stage at its driver for
# polarity, then one strong buffer at each group of tile pins along the channel, at the tile
# pitch, driving that group and the next stretch of wire. Repair works on what is left.
set ::channel_block [ord::get_db_block]
set block $::channel_block
set channel_reach 60.0
set channel_gap 20.0
set channel_stretch 110.0
set trunk_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_L]
set head_masters [dict create 0 [[ord::get_db] findMaster BUFx10_ASAP7_75t_L] 1 [[ord::get_db] findMaster INVx4_ASAP7_75t_L]]
set ::channel_cells {}

proc channel_is_repeater {inst} {
  regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc channel_is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc channel_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc channel_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# whether a net reaches a tile input through repeaters alone
proc channel_reaches {net} {
  global channel_reach_memo
  set name [$net getName]
  if {[info exists channel_reach_memo($name)]} { return $channel_reach_memo($name) }
  set channel_reach_memo($name) 0
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set found 1
    } elseif {[channel_is_repeater $inst]} {
      set output [channel_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [channel_reaches [$output getNet]]} { set found 1 }
    }
  }
  set channel_reach_memo($name) $found
  return $found
}

proc channel_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# sinks below the repeaters that lead to tiles, each with its polarity
proc channel_collect {net parity sinks_var repeaters_var {root 0}} {
  upvar $sinks_var sinks $repeaters_var repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[channel_is_repeater $inst]} {
      set output [channel_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [channel_reaches [$output getNet]]} {
        lappend repeaters $inst
        channel_collect [$output getNet] [expr {$parity ^ [channel_is_inverter $inst]}] sinks repeaters
        continue
      }
    }
    if {$root && ![[$inst getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $parity $x $y]
  }
}

proc channel_cell {master name x y} {
  set inst [odb::dbInst_create $::channel_block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::channel_cells $name
  return $inst
}

proc channel_net {name} {
  set net [odb::dbNet_create $::channel_block $name]
  $net setSigType SIGNAL
  return $net
}

# roots: the non-repeater drivers of every tree that ends at a tile input
set roots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    while 1 {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![channel_is_repeater $driver]} break
      set input [channel_input $driver]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    dict set roots [$net getName] $net
  }
}

set rebuilt 0
set removed 0
set added 0
set scale [$block getDbUnitsPerMicron]
dict for {name root} $roots {
  set driver_xy [channel_driver_xy $root]
  if {$driver_xy eq ""} continue
  lassign $driver_xy driver_x driver_y
  set skip 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} { set skip 1 }
  }
  foreach bterm [$root getBTerms] {
    if {[$bterm getName] in {scan_en test_mode}} { set skip 1 }
  }
  if {$skip} continue
  set sinks {}
  set repeaters {}
  channel_collect $root 0 sinks repeaters 1
  set reach 0
  foreach sink $sinks {
    lassign $sink iterm parity x y
    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($scale))}]
  }
  if {$reach < $channel_reach} continue

  # take the old repeaters out
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst [lsort -unique $repeaters] {
    set output [channel_output $inst]
    set net [$output getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }

  # one chain for each polarity
  foreach parity {0 1} {
    set group [lsearch -all -inline -index 1 $sinks $parity]
    if {![llength $group]} continue
    set group [lsort -real -index 2 $group]
    set clusters {}
    set cluster {}
    set last ""
    foreach sink $group {
      set x [lindex $sink 2]
      if {$last ne "" && ($x - $last) / double($scale) > $channel_gap} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $sink
      set last $x
    }
    lappend clusters $cluster
    if {[lindex [lindex $clusters 0] 0 2] > $driver_x} {
    } else {
      set clusters [lreverse $clusters]
    }
    set stem "channel_${rebuilt}_$parity"
    set head [channel_cell [dict get $head_masters $parity] ${stem}_head $driver_x $driver_y]
    [channel_input $head] connect $root
    set net [channel_net ${stem}_n0]
    [channel_output $head] connect $net
    set stage_x $driver_x
    set stage_y $driver_y
    set count 0
    incr added
    # an inverting head is too weak for a long first stretch
    set first [lindex $clusters 0 0]
    if {$parity && (abs([lindex $first 2] - $driver_x) + abs([lindex $first 3] - $driver_y)) / double($scale) > 30.0} {
      set buffer [channel_cell $trunk_master ${stem}_[incr count] $driver_x $driver_y]
      [channel_input $buffer] connect $net
      set net [channel_net ${stem}_n$count]
      [channel_output $buffer] connect $net
      incr added
    }
    set index 0
    foreach cluster $clusters {
      incr index
      set cluster_x [lindex $cluster 0 2]
      set cluster_y 0
      foreach sink $cluster { set cluster_y [expr {$cluster_y + [lindex $sink 3]}] }
      set cluster_y [expr {$cluster_y / [llength $cluster]}]
      # stretches longer than the planned pitch get a buffer on the way
      while {(abs($cluster_x - $stage_x) + abs($cluster_y - $stage_y)) / double($scale) > $channel_stretch} {
        set step [expr {$channel_stretch * $scale / (abs($cluster_x - $stage_x) + abs($cluster_y - $stage_y))}]
        set stage_x [expr {$stage_x + ($cluster_x - $stage_x) * $step}]
        set stage_y [expr {$stage_y + ($cluster_y - $stage_y) * $step}]
        set buffer [channel_cell $trunk_master ${stem}_[incr count] $stage_x $stage_y]
        [channel_input $buffer] connect $net
        set net [channel_net ${stem}_n$count]
        [channel_output $buffer] connect $net
        incr added
      }
      if {$index < [llength $clusters]} {
        set buffer [channel_cell $trunk_master ${stem}_[incr count] $cluster_x $cluster_y]
        [channel_input $buffer] connect $net
        set net [channel_net ${stem}_n$count]
        [channel_output $buffer] connect $net
        set stage_x $cluster_x
        set stage_y $cluster_y
        incr added
      }
      foreach sink $cluster {
        [lindex $sink 0] connect $net
      }
    }
  }
  incr rebuilt
}
if {[llength $::channel_cells]} {
  set_dont_touch [get_cells $::channel_cells]
}
puts "channels: $rebuilt net trees rebuilt, $removed repeaters removed, $added added"
