# crosstalk bound repair on the routed layout
# The layout is extracted as sign-off extracts it, every coupling capacitor is grounded at twice
# its value for late paths and dropped for early ones, and setup and hold are repaired against
# those two copies in on-chip-variation analysis, in both modes. Changed nets are then routed
# again. Each round starts from a new extraction, because new cells change their neighbours'
# coupling.
set ::eco_dir $::env(RESULTS_DIR)/bound_eco
file mkdir $::eco_dir
set ::eco_scripts [file dirname [info script]]
set ::eco_project [file dirname [file dirname $::eco_scripts]]
set ::eco_lefs [list $::env(TECH_LEF)]
foreach flavour {L R SL SRAM} {
  lappend ::eco_lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend ::eco_lefs {*}$::env(ADDITIONAL_LEFS)
}
set ::eco_block [ord::get_db_block]

proc eco_extract {base} {
  write_def $base.def
  set ::env(EXTRACT_LEFS) $::eco_lefs
  set ::env(EXTRACT_DEF) $base.def
  set ::env(EXTRACT_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::env(EXTRACT_SPEF) $base.spef
  set ::env(EXTRACT_DB) $base.odb
  exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::eco_scripts/extract.tcl > $base.extract.log 2>@1
  unset ::env(EXTRACT_DB)
  set spef $base.spef

  # The top's buses over the tile's free third of M6 are stood in for by a wire on every free
  # track there. The extractor books small couplings as ground unless its threshold is 0, and
  # books part of the wires' capacitance to ground too; the fold makes all of it coupling.
  if {[info exists ::env(BOUND_COVER)] && $::env(BOUND_COVER)} {
    set ::env(COVER_DB) $base.odb
    set ::env(COVER_RULES) $::env(EXTRACT_RULES)
    set ::env(COVER_THRESHOLD) 0
    foreach mode {bare pattern} {
      set ::env(COVER_MODE) $mode
      set ::env(COVER_SPEF) $base.$mode.spef
      exec openroad -no_splash -no_init -threads 1 -exit $::eco_scripts/covered_extract.tcl > $base.$mode.log 2>@1
    }
    exec python3 $::eco_project/scripts/cover_coupling.py $base.pattern.spef cover_pattern --bare $base.bare.spef \
      --fold $base.folded.spef > $base.fold.log 2>@1
    set spef $base.folded.spef
  }
  foreach factor {0 2} {
    exec python3 $::eco_project/scripts/miller_spef.py $spef $base.miller$factor.spef $factor > $base.miller$factor.log 2>@1
  }
}

# port budgets
# A port's budget counts from a register's clock pin, and the timer removes no reconvergence
# pessimism between that pin's clock path and the other register's, so at the bounds a port path
# would take both ends of the tree's spread. The chip's registers lie outside this tree, so here
# ideal clocks stand for them, at that pin's arrival in the extracted layout: the late arrival for
# late delays and the early one for early delays, as the constraints read at sign-off.
set base $::eco_dir/round0
eco_extract $base
set_operating_conditions -analysis_type on_chip_variation
read_spef $base.spef
write_sdc $::eco_dir/flow.sdc
set ::eco_uncertainty [dict create setup 0 hold 0]
set references {}
set sdc [open $::eco_dir/flow.sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+)} $line -> kind value]} {
    dict set ::eco_uncertainty $kind $value
  }
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $sdc
set ::eco_clocks {}
dict for {clock pin} $references {
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "bound eco: no arrival of $clock at $pin in corner $corner"
    }
    dict set ::eco_clocks $clock $corner [list $early $late]
    puts [format "bound eco: %s at %s, %s corner, %.1f to %.1f ps" $clock $pin $corner $early $late]
  }
}
if {![dict size $::eco_clocks]} {
  error "bound eco: no port budget counts from a register"
}

# Each corner's port paths are timed in a mode of their own, with a scene at that corner alone,
# because a latency cannot differ by corner within one mode. A capturing clock takes its early
# latency for setup, so outputs count from two clocks, one for late delays and one for early ones.
# The bounds ask for setup at the slow corner and hold at the fast one, so each corner's mode
# leaves the other check out. The first mode takes the place of the flow's, whose constraints and
# two scenes go with it, and keeps none.
proc eco_clock {name period latency} {
  if {[get_clocks -quiet $name] ne ""} return
  create_clock -name $name -period $period
  set_clock_latency $latency [get_clocks $name]
  set_clock_uncertainty -setup [dict get $::eco_uncertainty setup] [get_clocks $name]
  set_clock_uncertainty -hold [dict get $::eco_uncertainty hold] [get_clocks $name]
}

proc eco_reference {clock} {
  if {![dict exists $::eco_clocks $clock]} {
    error "bound eco: a port budget counts from $clock, which no register pin stands for"
  }
  lassign [dict get $::eco_clocks $clock $::eco_corner] early late
  set period [get_property [get_clocks $clock] period]
  set name ${clock}_chip
  if {[get_clocks -quiet $name] eq ""} {
    create_clock -name $name -period $period
    set_clock_latency -min $early [get_clocks $name]
    set_clock_latency -max $late [get_clocks $name]
    set_clock_uncertainty -setup [dict get $::eco_uncertainty setup] [get_clocks $name]
    set_clock_uncertainty -hold [dict get $::eco_uncertainty hold] [get_clocks $name]
  }
  eco_clock ${name}_late $period $late
  eco_clock ${name}_early $period $early
  return [list -clock $name]
}

proc eco_output_delay {args} {
  set at [lsearch -exact $args -clock]
  if {$at < 0 || ![string match *_chip [lindex $args $at+1]]} {
    return [eco_set_output_delay {*}$args]
  }
  set clock [lindex $args $at+1]
  set late [expr {"-min" ni $args}]
  set early [expr {"-max" ni $args}]
  if {$late} {
    set delay [lreplace $args $at+1 $at+1 ${clock}_late]
    if {$early} { set delay [linsert $delay 0 -max] }
    eco_set_output_delay {*}$delay
  }
  if {$early} {
    set delay [lreplace $args $at+1 $at+1 ${clock}_early]
    if {$late} { set delay [linsert $delay 0 -min] }
    if {"-add_delay" ni $delay} { set delay [linsert $delay 0 -add_delay] }
    eco_set_output_delay {*}$delay
  }
}

proc eco_keep_reference {args} {
  if {[info commands ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} { eco_reference $clock }
  }
}

proc eco_read_mode {mode sdc timing_mode corner} {
  set_mode $mode
  set ::eco_corner $corner
  set ::env(TIMING_MODE) $timing_mode
  trace add execution source leave eco_keep_reference
  rename ::set_output_delay ::eco_set_output_delay
  rename eco_output_delay ::set_output_delay
  source $sdc
  rename ::set_output_delay ::eco_output_delay
  rename ::eco_set_output_delay ::set_output_delay
  trace remove execution source leave eco_keep_reference
  set_propagated_clock [get_clocks -quiet [dict keys $::eco_clocks]]
  set_false_path [dict get {slow -hold fast -setup} $corner] -from [all_clocks]
}

set ::clock_tree_built 1
set_mode bound_core
set ::eco_modes {}
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : $::env(LEVEL_SDC)}]
foreach {mode sdc timing_mode} [list func $::env(LEVEL_SDC) func shift $shift_sdc shift] {
  foreach corner {slow fast} {
    set name bound_${mode}_$corner
    eco_read_mode $name $sdc $timing_mode $corner
    define_scene ${name}_scene -mode $name -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend ::eco_modes $name
  }
}
set_mode bound_core

# Which nets are routed again after a round. By default, every net of a cell that changed in any
# way. With BOUND_REROUTE_PINS = 1, only the nets whose pins changed: a new or removed pin, or a
# cell that moved or changed size. A swap to another threshold voltage keeps every pin shape, and
# its nets then keep their wires; routed again, a clock leaf of the top took another topology and
# 11 ps more transition at its sinks. The tile keeps the default, with which it was signed off.
set ::eco_reroute_pins [expr {[info exists ::env(BOUND_REROUTE_PINS)] && $::env(BOUND_REROUTE_PINS)}]

proc eco_state {} {
  set state {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {!$::eco_reroute_pins} {
      dict set state $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set box [$iterm getBBox]
      dict lappend state [$net getName] \
        [list $name [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$::eco_reroute_pins} {
    dict for {name pins} $state {
      dict set state $name [lsort $pins]
    }
  }
  return $state
}

# the nets to route again, from the states before and after a round
proc eco_touched {before after} {
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    if {$::eco_reroute_pins} {
      dict set touched $name [$::eco_block findNet $name]
      continue
    }
    foreach iterm [[$::eco_block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

proc eco_cells {} {
  lmap inst [$::eco_block getInsts] { list [$inst getName] [[$inst getMaster] getName] }
}

proc eco_bounds {round} {
  set base $::eco_dir/round$round
  eco_extract $base
  read_spef -max $base.miller2.spef
  read_spef -min $base.miller0.spef
  set setup 1.0
  set hold 1.0
  foreach mode $::eco_modes {
    set_mode $mode
    set setup [expr {min($setup, [sta::worst_slack_cmd max])}]
    set hold [expr {min($hold, [sta::worst_slack_cmd min])}]
  }
  set_mode bound_core
  return [list $setup $hold]
}

set ::eco_rounds [expr {[info exists ::env(BOUND_ECO_ROUNDS)] ? $::env(BOUND_ECO_ROUNDS) : 4}]
for {set round 1} {$round <= $::eco_rounds} {incr round} {
  lassign [eco_bounds $round] setup hold
  puts [format "bound eco: round %d before repair setup %.1f ps hold %.1f ps" $round [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {$setup >= $::env(BOUND_SETUP_MARGIN) * 1e-12 && $hold >= $::env(BOUND_HOLD_MARGIN) * 1e-12} break

  set before [eco_state]
  set cells_before [eco_cells]
  global_route -start_incremental
  if {$setup < $::env(BOUND_SETUP_MARGIN) * 1e-12} {
    repair_timing -setup -setup_margin $::env(BOUND_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap
  }
  if {$hold < $::env(BOUND_HOLD_MARGIN) * 1e-12} {
    repair_timing -hold -hold_margin $::env(BOUND_HOLD_MARGIN) -skip_buffer_removal
  }
  # the repairs' new loads and long hold chains against the 150 ps transition limit
  repair_design -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
  detailed_placement
  set after [eco_state]

  set touched [eco_touched $before $after]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "bound eco: round $round rerouting [dict size $touched] nets"
  global_route -end_incremental
  detailed_route -verbose 0
  if {![dict size $touched] && [eco_cells] eq $cells_before} break
}
lassign [eco_bounds final] setup hold
puts [format "bound eco: after repair setup %.1f ps hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
