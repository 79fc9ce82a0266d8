# Crosstalk estimate of a routed level with laypnr's coupling model (make crosstalk-estimate).
#
# The sign-off command and OpenSTA time without crosstalk. laypnr's set_signoff_aim -coupling 2 moves
# late edges later and early edges earlier by each net's share of coupling capacitance and by the
# neighbours whose timing windows meet it. Every other factor of set_signoff_aim is held neutral
# (-share 1 -early 1 -stacks 0 -ports 0 -pins 0), and inputs on one signal are timed one by one as
# OpenSTA does, so the difference between -coupling 1 and 2 is the model's crosstalk alone.
# Inputs from the environment: XT_LIBS, XT_DB, XT_SDC, XT_SPEF, XT_LABEL, XT_OUT.
foreach name {XT_LIBS XT_DB XT_SDC XT_SPEF XT_LABEL XT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "crosstalk estimate: $name is not set"
  }
}
foreach file [concat $::env(XT_LIBS) $::env(XT_DB) $::env(XT_SDC) $::env(XT_SPEF)] {
  if {![file isfile $file]} {
    error "crosstalk estimate: cannot read $file"
  }
}
foreach lib $::env(XT_LIBS) {
  read_liberty $lib
}
read_db $::env(XT_DB)
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(XT_SPEF)
set_joint_inputs 0

proc estimate {coupling} {
  set_signoff_aim -share 1 -early 1 -coupling $coupling -stacks 0 -ports 0 -pins 0
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set late [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set early [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value]} {
      error "crosstalk estimate: no worst slack ($value)"
    }
  }
  set line [format "%s coupling %d setup %.1f ps (%d ends below 0) hold %.1f ps (%d ends below 0)" \
    $::env(XT_LABEL) $coupling [expr {$setup * 1e12}] $late [expr {$hold * 1e12}] $early]
  set_signoff_aim -off
  return $line
}

set lines [list [estimate 1] [estimate 2]]
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
}
set out [open $::env(XT_OUT).paths.txt w]
puts $out $paths
close $out
set out [open $::env(XT_OUT).txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
