# surplus hold padding on tight paths
# Setup repair at global route takes out buffers that the tree step's hold repair had placed, and
# hold repair then pads the same paths again from a guarded estimate. Port input paths were left
# 80 to 90 ps over their hold margin at the fast corner, which costs about 2.5 times as much
# setup at the slow one. Hold buffers come out of such paths one at a time, where the
# buffer's worst hold slack, over every path through it, exceeds the margin by its own fast delay.
set trim_setup_below 100
set trim_hold_keep [expr {$::env(HOLD_SLACK_MARGIN) + 15}]

proc trim_worst {pin side} {
  set path [find_timing_paths -to $pin -path_delay $side -sort_by_slack]
  if {$path eq ""} {
    return ""
  }
  return [get_property [lindex $path 0] slack]
}

proc trim_hold_buffers {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -sort_by_slack] 0]
  set buffers {}
  foreach point [get_property $path points] {
    set instance [[get_property $point pin] instance]
    if {$instance eq "NULL" || $instance eq ""} continue
    set name [get_full_name $instance]
    if {![string match hold* $name] || [lsearch -exact $buffers $name] >= 0} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    if {[llength $loads] == 1} {
      lappend buffers $name
    }
  }
  return $buffers
}

global_route -start_incremental
estimate_parasitics -global_routing

set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $trim_setup_below] {
  set register [get_property $path endpoint]
  if {[get_property $register is_port]} continue
  set hold [trim_worst $register min]
  if {$hold ne "" && $hold > $trim_hold_keep + 10} {
    lappend ends [list $register [get_property $path slack] $hold]
  }
}
puts "hold trim: [llength $ends] tight ends with hold to spare"

set removed 0
foreach end $ends {
  lassign $end register setup hold
  foreach buffer [trim_hold_buffers $register] {
    set output [get_pins $buffer/Y]
    set edge [get_timing_edges -from [get_pins $buffer/A] -to $output]
    set delay [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    if {[get_property $output slack_min] - $delay < $trim_hold_keep} continue
    remove_buffers $buffer
    incr removed
    set hold [trim_worst $register min]
    if {$hold eq ""} break
  }
  puts [format "hold trim: %s setup %.1f hold %.1f -> %.1f ps" [get_full_name $register] $setup [lindex $end 2] $hold]
}
puts "hold trim: $removed buffers removed"

# transitions of the test enables
# Case analysis holds scan_en and test_mode in both modes, so the estimates give their trees no
# wire and repair leaves them alone, while sign-off still holds them to the 150 ps limit. An
# inverter of the scan enable tree drove 78 um at 250 ps. The trees are repaired with the case
# analysis lifted for the moment.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

# clock nets that the repairs added
source [file join [file dirname [info script]] clock_spacing.tcl]
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
