set block [ord::get_db_block]

# register leaves of the tree
# A leaf is a net of the clock tree that reaches register clock pins and no tile.
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  set tiles 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr tiles
    } elseif {[$master isSequential]} {
      incr registers
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    }
  }
  if {$registers && !$tiles} {
    lappend leaves $net
  }
  return $leaves
}
set leaves [clock_leaves [[$block findBTerm clk] getNet]]

# tile clock branches
# The tree builder leaves the tiles of lane 0, next to the clock port, on a branch two buffers
# shorter than the other tiles', which clocked them about 120 ps early at the slow corner. A
# buffer at a time, about 45 ps, is put ahead of each branch that is more than 25 ps earlier
# than the latest tile was after the tree, so no branch ends more than half a buffer from it.
proc tile_arrival {inst} {
  get_property [get_pins [$inst getName]/clk] arrival_max_rise
}

set tile_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "afs_tile"} {
    dict lappend tile_nets [[[$inst findITerm clk] getNet] getName] $inst
  }
}

estimate_parasitics -placement
set latest 0
dict for {name tiles} $tile_nets {
  set latest [expr {max($latest, [tile_arrival [lindex $tiles 0]])}]
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
dict for {name tiles} $tile_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  while {[tile_arrival [lindex $tiles 0]] < $latest - 25.0} {
    if {$added >= 40} {
      error "cts: tile clock branches still more than 25 ps early after 40 buffers"
    }
    set buffer [odb::dbInst_create $block $delay_master clkbuf_tile_$added]
    set branch [odb::dbNet_create $block clknet_tile_$added]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach tile $tiles {
      [$tile findITerm clk] connect $branch
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net $branch
    incr added
    estimate_parasitics -placement
  }
}
dict for {name tiles} $tile_nets {
  puts [format "cts: %s at %.1f ps, latest %.1f ps after the tree" [join [lmap tile $tiles {$tile getName}] ", "] \
    [tile_arrival [lindex $tiles 0]] $latest]
}
puts "cts: $added buffers ahead of early tiles"

# one leaf buffer for each SRAM
# Each SRAM gets a copy of the leaf buffer nearest its clock pin, on that buffer's input net,
# so that it is clocked at the depth of the register leaves without loading one of them.
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [$iterm getInst]
        set nearest_distance $distance
      }
    }
  }
  set parent ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    }
    if {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_[regsub -all {\W} $name _]]
  set net [odb::dbNet_create $block clknet_sram_[regsub -all {\W} $name _]]
  $net setSigType CLOCK
  [$buffer findITerm $input_pin] connect $parent
  [$buffer findITerm $output_pin] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 3]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $name clk driven by [$buffer getName] on [$parent getName], beside [$nearest getName]"
}
source [file join [file dirname [info script]] top_channel_repeaters.tcl]
global_connect
detailed_placement

source [file join [file dirname [info script]] top_modes.tcl]

# repair in both modes
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

# hold at the chains' entries into the tiles
# The tile's views hold nominal check arcs, and flat timing found the scan inputs that enter the
# lane-0 tiles from the ports 6.3 ps short of hold at the fast corner, where the views left 10.9 ps.
# Each of those tile pins gets two more buffers, about 24 ps at the fast corner. The repair after
# global route takes out those that the views find surplus, and flat timing judges what stays.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_r[0-3]_l0$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    for {set stage 0} {$stage < 2} {incr stage} {
      set net [$iterm getNet]
      set name scan_entry_hold_$added
      set buffer [odb::dbInst_create $block $delay_master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $iterm connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
}
puts "hold: $added buffers ahead of the lane-0 tiles' scan inputs"
global_connect
detailed_placement
check_placement -verbose
