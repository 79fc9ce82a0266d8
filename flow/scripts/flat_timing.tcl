# flat timing of one mode at one corner
# One corner a session: with several corners loaded, the fast corner can take slow delays.
set corner $::env(CORNER)
set mode $::env(MODE)
foreach file [concat $::env(LIB_FILES) $::env(TILE_NETLIST) $::env(TOP_NETLIST) $::env(TILE_SPEF) $::env(TOP_SPEF) $::env(MODE_SDC)] {
  if {![file isfile $file] || ![file readable $file] || ![file size $file]} {
    error "cannot read $file"
  }
}
set report [file join $::env(FLAT_REPORTS) $mode.$corner]

# libraries of the corner
# The tiles are read as their routed netlists, so no tile Liberty view is loaded.
# The kit's clock gates give their clock-to-output fall arc a when condition on ENA and SE, which
# disables the gate's clock arc with scan_en held at 1 and leaves the registers behind the gate
# untimed in mode shift. Sign-off reads copies without it, so this run does too.
set copies {}
foreach lib $::env(LIB_FILES) {
  if {![string match *_SEQ_*.lib* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  if {[string match *.gz $lib]} {
    set text [exec gzip -dc $lib]
  } else {
    set file [open $lib]
    set text [read $file]
    close $file
  }
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $report.[file rootname [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
  lappend copies $copy
  puts "[file tail $lib]: $count clock gate conditions taken off"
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

# constraints of the mode and corner, with the tree built
# The port budgets stand on ideal outside clocks, offset by the arrival at the corner of the
# register that sign-off's timing of the top counts them from, so no timer's reading of a
# reference pin enters the flat figures.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

report_checks -path_delay max -group_path_count 10 -format end > $report.setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $report.hold_ends.txt
report_checks -path_delay max -fields {slew cap} -digits 1 > $report.setup.txt
report_checks -path_delay min -fields {slew cap} -digits 1 > $report.hold.txt

# worst slacks, and a failure for any miss
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "flat timing of mode $mode at $corner has no worst slack ($setup, $hold)"
  }
}
set summary [open $report.summary.txt w]
puts $summary [format "%s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
close $summary
file delete {*}$copies
set misses {}
if {$setup < 0} {
  lappend misses setup
}
if {$hold < 0} {
  lappend misses hold
}
if {[llength $misses]} {
  error "flat timing of mode $mode at $corner misses [join $misses { and }]"
}
