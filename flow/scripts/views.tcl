# One corner a session, because a timing view written with several corners loaded takes
# the slow corner's clock-to-output at every corner.
set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# no port drivers in the views, and clocks propagated once the tree is built
set ::env(TIMING_VIEW) 1
set ::clock_tree_built [expr {![regexp {^[123]_} [file tail $::env(VIEW_DB)]]}]
read_sdc $::env(LEVEL_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top derates the tile views' arcs itself, so the tile's views are written without the
# tile's derates. The top's views are for the chip, which times the block as one cell: they
# keep the top's derates, so that each arc holds the block's own on-chip variation as
# sign-off times it, and the chip gives the block's cell no derate of its own.
if {$level ne "afs_top"} {
  unset_timing_derate
}
# extracted parasitics of a routed layout (VIEW_SPEF, else the flow's beside the database), else
# estimates from the placement
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set spef $::env(VIEW_SPEF)
  if {![file isfile $spef]} {
    error "cannot read $spef"
  }
} else {
  set spef [file rootname $::env(VIEW_DB)].spef
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Timer settings that the views are written under (VIEW_TIMING_TCL), where they differ from the
# layout steps'. The hand-off gives the top's views the sign-off timer's reading of a gate whose
# inputs carry one signal, so that the chip times the block's ports as sign-off did.
if {[info exists ::env(VIEW_TIMING_TCL)] && $::env(VIEW_TIMING_TCL) ne ""} {
  source $::env(VIEW_TIMING_TCL)
}

write_timing_model -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib

if {$corner eq "slow"} {
  if {$level eq "afs_top"} {
    # The chip routes nothing through the block below its supply mesh: every layer that
    # holds a shape is covered whole, pins aside.
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
  } else {
    # The M6 blockage over the southern third only keeps the tile's own router out. The
    # abstract must leave that area open to the top, so the blockage goes before it is written.
    foreach obstruction [[ord::get_db_block] getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    write_abstract_lef $::env(VIEW_DIR)/$level.lef

    # The tile's own wire that continues a pin on its track is written as an obstruction, and its
    # end stood within the end-of-line keep-out of the top's wire on the clock pin (32 markers of
    # the router's checker at the top, none in the router). Such a wire belongs to the pin's net,
    # so it joins the pin.
    set file [open $::env(VIEW_DIR)/$level.lef]
    set lines [split [read $file] "\n"]
    close $file
    set pins {}
    set pin ""
    set layer ""
    set section ""
    foreach line $lines {
      if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name; set section pin }
      if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
      if {[regexp {^\s*LAYER (\S+)} $line -> name]} { set layer $name }
      if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
        lappend pins [list $pin $layer $x1 $y1 $x2 $y2]
      }
    }
    set joined {}
    set kept {}
    set section ""
    set layer ""
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
      if {[regexp {^\s*LAYER (\S+)} $line -> name]} { set layer $name }
      if {$section eq "obs" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
        set owner ""
        foreach shape $pins {
          lassign $shape name pin_layer px1 py1 px2 py2
          if {$pin_layer ne $layer} continue
          if {$x1 == $px1 && $x2 == $px2 && $y1 <= $py2 && $y2 >= $py1} { set owner $name }
          if {$y1 == $py1 && $y2 == $py2 && $x1 <= $px2 && $x2 >= $px1} { set owner $name }
        }
        if {$owner ne ""} {
          dict lappend joined $owner [list $layer $x1 $y1 $x2 $y2]
          continue
        }
      }
      lappend kept $line
    }
    set out {}
    set pin ""
    foreach line $kept {
      if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name }
      if {[regexp {^\s*END\s*$} $line] && $pin ne "" && [dict exists $joined $pin]} {
        foreach shape [dict get $joined $pin] {
          lassign $shape layer x1 y1 x2 y2
          lappend out "      LAYER $layer ;" "        RECT  $x1 $y1 $x2 $y2 ;"
        }
        dict unset joined $pin
      }
      lappend out $line
    }
    set file [open $::env(VIEW_DIR)/$level.lef w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "abstract: obstructions on pin tracks joined to their pins"
  }
}
