# libraries by corner
# The tiles are read as their routed netlists, so no tile Liberty view is loaded.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# both levels linked into one design
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design afs_top

# extracted parasitics of the top and of each tile
read_spef $::env(TOP_SPEF)
set tiles [get_cells -regexp {u_tile_r[0-3]_l[0-3]}]
if {[llength $tiles] != 16} {
  error "expected 16 tiles, found [llength $tiles]"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set mode $::env(MODE)
set report [file join $::env(FLAT_REPORTS) $mode]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $report.$corner.setup_ends.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $report.$corner.hold_ends.txt
  report_checks -path_delay max -corner $corner -fields {slew cap} -digits 1 > $report.$corner.setup.txt
  report_checks -path_delay min -corner $corner -fields {slew cap} -digits 1 > $report.$corner.hold.txt
}

# worst slacks, and a failure for any miss
set misses {}
set summary [open $report.summary.txt w]
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $summary [format "%s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
  if {$setup < 0} {
    lappend misses "setup at $corner"
  }
  if {$hold < 0} {
    lappend misses "hold at $corner"
  }
}
close $summary
if {[llength $misses]} {
  error "flat timing of mode $mode misses [join $misses {, }]"
}
