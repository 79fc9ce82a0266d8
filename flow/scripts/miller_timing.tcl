# Worst setup and hold slack of a routed level from a SPEF whose coupling capacitors are grounded
# with a Miller factor (scripts/miller_spef.py), in OpenSTA, mode func.
foreach name {LIB_FILES NETLIST DESIGN SPEF MODE_SDC LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "miller timing: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(MODE_SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "miller timing: cannot read $file"
  }
}
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value]} {
    error "miller timing: no worst slack ($value)"
  }
}
set late [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set early [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "%s setup %.1f ps (%d ends below 0) hold %.1f ps (%d ends below 0)" $::env(LABEL) \
  [expr {$setup * 1e12}] $late [expr {$hold * 1e12}] $early]
