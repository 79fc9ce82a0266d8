set start [clock seconds]
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)

# inputs
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
foreach name {LIB_FILES NETLISTS} {
  if {![llength $::env($name)]} {
    error "$name names no file"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SPEF) $block_spef $::env(MODE_SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
  puts "input $file"
}

# libraries of one corner
# Several corners in one session would mix their latencies, so each corner has its own session.
suppress_msg 1212
set report $::env(CLOCK_REPORT)
foreach lib $::env(LIB_FILES) {
  if {![string match *_SEQ_*.lib [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  # The kit's clock gates give their clock-to-output fall arc a when condition on ENA and SE. With
  # scan_en held at 1 the timer then disables the gate's whole clock arc, and every gated register
  # loses its clock in shift mode. A copy without that condition is read instead.
  set file [open $lib]
  set text [read $file]
  close $file
  regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $report.[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
  file delete $copy
}

# routed netlists and their parasitics, each block instance with the block's own
set design $::env(DESIGN)
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $design
read_spef $::env(SPEF)
if {$block_spef ne ""} {
  set blocks [get_cells -filter is_hierarchical *]
  if {![llength $blocks]} {
    error "$design holds no block for $block_spef"
  }
  foreach block $blocks {
    read_spef -path [get_full_name $block] $block_spef
  }
  puts "[llength $blocks] blocks annotated with $block_spef"
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach name $::env(CLOCKS) {
  if {![llength [get_clocks -quiet $name]]} {
    error "$::env(MODE_SDC) defines no clock $name"
  }
}

# register and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [concat [get_cells -hierarchical -filter is_macro *] [get_cells -hierarchical -filter is_memory *]] {
  foreach pin [get_pins -of_objects $cell -filter is_clock] {
    dict set sinks [get_full_name $pin] $pin
  }
}

# rise arrival at each pin, midway between early and late as for the port budgets
set pins [open $report.pins.txt w]
set arrivals {}
set unclocked {}
set shared {}
dict for {name pin} $sinks {
  set cell [get_cells -of_objects $pin]
  set kind registers
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind [get_property $cell ref_name]
  }
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![llength $clocks] || abs($early) > 1e12 || abs($late) > 1e12} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend shared $name
    continue
  }
  set clock [get_name $clocks]
  set time [expr {($early + $late) / 2}]
  dict lappend arrivals [list $clock $kind] [list $time $name]
  puts $pins [format "%-8s %-14s %8.1f %8.1f %8.1f  %s" $clock $kind $early $late $time $name]
}
close $pins

# minimum, mean and maximum of each clock, in ps
set summary [open $report.summary.txt w]
puts $summary [format "%-8s %-6s %-5s %-8s %-14s %6s %7s %7s %7s %7s  %s" \
  level corner mode clock sinks pins min_ps mean_ps max_ps skew_ps "earliest and latest pin"]
set missing {}
foreach clock [lsort -unique [concat $::env(CLOCKS) [lmap key [dict keys $arrivals] {lindex $key 0}]]] {
  if {![dict exists $arrivals [list $clock registers]]} {
    lappend missing $clock
  }
  set kinds [lsort -unique [lmap key [dict keys $arrivals [list $clock *]] {lindex $key 1}]]
  foreach kind [concat registers [lsearch -all -inline -exact -not $kinds registers]] {
    if {![dict exists $arrivals [list $clock $kind]]} continue
    set times [lsort -real -index 0 [dict get $arrivals [list $clock $kind]]]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    set total [tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]]
    puts $summary [format "%-8s %-6s %-5s %-8s %-14s %6d %7.1f %7.1f %7.1f %7.1f  %s %s" \
      $level $corner $mode $clock $kind [llength $times] $earliest [expr {$total / [llength $times]}] \
      $latest [expr {$latest - $earliest}] $first $last]
  }
}
close $summary
puts "clock arrivals of $level at $corner in $mode, [dict size $sinks] clock pins in [expr {[clock seconds] - $start}] s"

# failures
set faults {}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] clock pins without a rising clock, among them [join [lrange $unclocked 0 4] {, }]"
}
if {[llength $shared]} {
  lappend faults "[llength $shared] clock pins reached by several clocks, among them [join [lrange $shared 0 4] {, }]"
}
if {[llength $missing]} {
  lappend faults "no register clocked by [join $missing {, }]"
}
if {[llength $faults]} {
  error "clock arrivals of $level at $corner in $mode: [join $faults {; }]"
}
