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

# The top derates the views' arcs itself, so they are written without the tile's derates.
unset_timing_derate
# extracted parasitics of a routed layout, else estimates from the placement
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib

# The M6 blockage over the southern third only keeps the tile's own router out. The
# abstract must leave that area open to the top, so the blockage goes before it is written.
if {$corner eq "slow"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $::env(VIEW_DIR)/$level.lef
}
