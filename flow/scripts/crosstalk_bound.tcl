set start [clock seconds]
set stage $::env(STAGE)
set report $::env(XT_REPORT)
set label "$::env(LEVEL) $::env(MODE) $::env(CORNER) $::env(FACTORS)"
if {$stage ni {reference bound}} {
  error "stage $stage is neither reference nor bound"
}

# inputs
set spefs {}
foreach side {MAX MIN} {
  dict set spefs $side $::env(${side}_SPEF)
  if {[info exists ::env(${side}_BLOCK_SPEF)] && $::env(${side}_BLOCK_SPEF) ne ""} {
    dict set spefs block$side $::env(${side}_BLOCK_SPEF)
  }
}
set sdc $::env(XT_SDC)
foreach name {LIB_FILES NETLISTS} {
  if {![llength $::env($name)]} {
    error "$name names no file"
  }
}
set facts [expr {[info exists ::env(SIGNOFF_FACTS)] ? $::env(SIGNOFF_FACTS) : ""}]
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) [dict values $spefs] $sdc $facts] {
  if {![file isfile $file] || ![file readable $file] || ![file size $file]} {
    error "cannot read $file"
  }
  puts "input $file"
}

# libraries of one corner
# The kit's clock gates give their clock-to-output fall arc a when condition on ENA and SE, which
# disables the gate's clock arc with scan_en held at 1. Sign-off reads copies without it, so
# this run does too.
suppress_msg 1212
set libs {}
set copies {}
foreach lib $::env(LIB_FILES) {
  if {![string match *_SEQ_*.lib* [file tail $lib]]} {
    read_liberty $lib
    lappend libs $lib
    continue
  }
  if {[string match *.gz $lib]} {
    set text [exec gzip -dc $lib]
  } else {
    set file [open $lib]
    set text [read $file]
    close $file
  }
  regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $report.[file rootname [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
  lappend libs $copy
  lappend copies $copy
}

# netlists
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# parasitics, late paths from the max set and early paths from the min set
# Unnamed reads with -min or -max each replace the scene's whole set, so that a tile read with
# -path drops the top's nets. Both sets are named and the default scene is pointed at them.
set blocks {}
if {[dict exists $spefs blockMAX]} {
  set blocks [get_cells -regexp {u_tile_r[0-3]_l[0-3]}]
  if {[llength $blocks] != 16} {
    error "expected 16 tiles, found [llength $blocks]"
  }
}
proc read_parasitics {spefs blocks} {
  foreach side {max min} {
    read_spef -name bound_$side -$side [dict get $spefs [string toupper $side]]
    foreach block $blocks {
      read_spef -name bound_$side -$side -path [get_full_name $block] [dict get $spefs block[string toupper $side]]
    }
  }
}
read_parasitics $spefs $blocks
define_scene default -liberty $libs -spef_min bound_min -spef_max bound_max
if {[llength [get_scenes]] != 1} {
  error "expected one scene, found [get_scenes]"
}
set_operating_conditions -analysis_type on_chip_variation

# constraints of the mode, with the tree built
set ::clock_tree_built 1
set sourced [expr {![string match *.resolved.sdc $sdc] && ![string match *.outside.sdc $sdc]}]
if {$sourced} {
  source $sdc
} else {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {![sta::crpr_enabled]} {
  error "clock reconvergence pessimism removal is off"
}

# parasitic annotation
# A level's own SDC asks for arrivals, after which a net keeps its reduced model, so sign-off
# reads the parasitics again and this run does too. A named set read again with -path adds the
# tiles' parasitics a second time, so written constraints, which ask for nothing, skip it.
if {$sourced} {
  read_parasitics $spefs $blocks
}
set text {}
set bare 0
set partial 0
set annotation [open $report.annotation.txt w]
foreach side {max min} {
  with_output_to_variable report_text [list report_parasitic_annotation -name bound_$side -report_unannotated]
  puts $annotation "bound_$side\n$report_text"
  if {![regexp {Found (\d+) unannotated drivers} $report_text -> count] || ![regexp {Found (\d+) partially unannotated drivers} $report_text -> part]} {
    error "cannot read report_parasitic_annotation of bound_$side"
  }
  set bare [expr {max($bare, $count)}]
  set partial [expr {max($partial, $part)}]
  append text $report_text
}

# drivers without parasitics, by the kind of their net
set misses {}
set kinds {}
set reading 0
set seen {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set reading 1
    continue
  }
  if {!$reading || $line eq "" || [dict exists $seen $line]} continue
  dict set seen $line 1
  set pin [get_pins -quiet $line]
  set cell port
  if {[llength $pin]} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $line]] == 1} {
    set pin [sta::get_port_pin_error pin [get_ports $line]]
    set net [get_nets -quiet $line]
  }
  if {[llength $pin] != 1} {
    error "cannot find the unannotated driver $line"
  }
  set loads 0
  if {[llength $net] == 1 && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$loads == 0} {
    set kind unloaded
  } elseif {[string match TIE* $cell] && $value in {0 1}} {
    set kind tie
  } else {
    set kind missed
    lappend misses $line
  }
  dict incr kinds $kind
  puts $annotation "$kind $line $cell [llength $net] $loads $value"
}
set bare [dict size $seen]
dict for {kind count} $kinds {
  puts $annotation "$kind $count"
}
close $annotation

# reference pins of the port budgets, at the arrivals of this run
set result [open $report.result.txt w]
puts $result "run $label"
puts $result "unannotated $bare partial $partial missed [llength $misses] tie [expr {[dict exists $kinds tie] ? [dict get $kinds tie] : 0}] unloaded [expr {[dict exists $kinds unloaded] ? [dict get $kinds unloaded] : 0}]"
foreach miss [lrange $misses 0 9] {
  puts $result "missed $miss"
}

if {$stage eq "reference"} {
  # Sign-off's port budgets count from a register clock pin (-reference_pin). OpenSTA takes that
  # pin's late arrival for -max and its early one for -min, with no reconvergence credit against
  # the block's own clock paths, so factors 2 and 0 on the shared part of the tree would count
  # twice. The chip's registers lie outside this block's tree, so each budget is moved onto an
  # ideal virtual clock and offset by the pin's arrival in this run, which reads sign-off's
  # parasitics.
  write_sdc -digits 6 $report.resolved.sdc
  set file [open $report.resolved.sdc]
  set text [read $file]
  close $file
  # OpenSTA and openroad can rank the registers nearest the mean differently, so the pin that
  # sign-off's own timing of this level chose is taken where its report is given.
  set chosen {}
  if {[info exists ::env(SIGNOFF_FACTS)] && $::env(SIGNOFF_FACTS) ne ""} {
    set file [open $::env(SIGNOFF_FACTS)]
    foreach line [split [read $file] \n] {
      if {[regexp {^nearest\t([^,]+),(.+)$} $line -> clock pin]} {
        dict set chosen $clock $pin
      }
    }
    close $file
    if {![dict size $chosen]} {
      error "$::env(SIGNOFF_FACTS) names no reference pin"
    }
  }
  set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  set lines {}
  set arrivals {}
  set clocks {}
  foreach line [split $text \n] {
    if {[string first -reference_pin $line] < 0} {
      lappend lines $line
      continue
    }
    if {![regexp $pattern $line -> command direction delay clock options pin objects] || [string index $line end] eq "\\"} {
      error "cannot read the port budget $line"
    }
    if {[dict size $chosen]} {
      if {![dict exists $chosen $clock]} {
        error "$::env(SIGNOFF_FACTS) names no reference pin of $clock"
      }
      if {$pin ne [dict get $chosen $clock] && ![dict exists $arrivals [dict get $chosen $clock]]} {
        puts "reference of $clock: sign-off's [dict get $chosen $clock] in place of $pin"
      }
      set pin [dict get $chosen $clock]
    }
    if {![dict exists $arrivals $pin]} {
      set early [get_property [get_pins $pin] arrival_min_rise]
      set late [get_property [get_pins $pin] arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        error "reference pin $pin of $clock has no arrival ($early, $late)"
      }
      dict set arrivals $pin [list $early $late]
      puts $result [format "reference %s %s early %.6f late %.6f" $clock $pin $early $late]
    }
    dict set clocks $clock 1
    lassign [dict get $arrivals $pin] early late
    set sign [expr {$direction eq "input" ? 1 : -1}]
    foreach side {min max} arrival [list $early $late] {
      if {[lsearch -exact $options -$side] < 0 && [lsearch -regexp $options {^-(min|max)$}] >= 0} continue
      set rest [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
      lappend lines [format "%s %.6f -clock \[get_clocks {%s_outside}\] -%s %s%s" $command \
        [expr {$delay + $sign * $arrival}] $clock $side $rest $objects]
    }
  }
  set outside {}
  foreach clock [dict keys $clocks] {
    if {![regexp -line "^create_clock -name $clock (-period \[^\\\[\]*)\\\[get_ports" $text -> timing]} {
      error "cannot read the definition of clock $clock"
    }
    lappend outside "create_clock -name ${clock}_outside [string trim $timing]"
    foreach line [regexp -all -inline -line "^set_clock_uncertainty .* $clock\$" $text] {
      lappend outside "[string range $line 0 end-[string length $clock]]${clock}_outside"
    }
  }
  set at [lsearch -glob $lines set_propagated_clock*]
  if {$at < 0} {
    error "cannot place the outside clocks in the constraints"
  }
  set file [open $report.outside.sdc w]
  puts $file [join [linsert $lines $at {*}$outside] \n]
  close $file
}

# worst setup and hold, with the ends below 0
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set from -
  set to -
  set least inf
  foreach path $paths {
    if {$least eq "inf" || [get_property $path slack] < $least} {
      set least [get_property $path slack]
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
    }
  }
  puts $result [format "%s %s %d %s %s" $check [expr {[string is double -strict $worst] && abs($worst) < 1e20 ? [format %.4f $worst] : "inf"}] \
    [llength $ends] $from $to]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.$check.txt
  set outputs inf
  foreach path [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$outputs eq "inf" || $slack < $outputs} {
      set outputs [format %.4f $slack]
    }
  }
  puts $result "output_$check $outputs"
}
file delete {*}$copies
puts $result "seconds [expr {[clock seconds] - $start}]"
puts $result end
close $result
puts "crosstalk bound $label $stage in [expr {[clock seconds] - $start}] s"
