set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "place check failed: $message"
}

# run a command and return what it printed, which is still shown
proc printed {command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "[lindex $command 0]: $message"
  }
  return $text
}

read_db $::env(CHECK_DB)
if {[llength $::env(CHECK_LIBS)] == 0} {
  error "no Liberty files given"
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# constraints
# The SDC is read here, not the flow's copy of it, because that copy keeps only what
# matched. Every object that is not found, and every command left with nothing to act
# on, is a failure.
foreach line [split [printed [list read_sdc $::env(CHECK_SDC)]] \n] {
  if {[regexp -nocase {not found|does nothing|names nothing|matches nothing|no .*match} $line]} {
    fail "constraint matches nothing: [string trim $line]"
  }
}

# untimed ports and endpoints
set report [printed {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}]
foreach line [split $report \n] {
  if {[string match -nocase *warning* $line]} {
    fail "unconstrained: [string trim $line]"
  }
}

# supply pins
set supply_net [dict create POWER VDD GROUND VSS]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_net $type]} continue
    set net [$iterm getNet]
    set wanted [dict get $supply_net $type]
    if {$net ne "NULL" && [$net getName] eq $wanted} continue
    incr open
    if {$open <= 20} {
      set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      puts "  [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName] is on $found, not $wanted"
    }
  }
}
if {$open} {
  fail "$open supply pins are not on their supply net"
}

# macros
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "place checks: [llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name reaches outside the die"
  }
  lassign [$inst getLocation] x y
  if {($x - $row_x) % $site_width || ($y - $row_y) % $row_height} {
    fail "macro $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um is off the site and row grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# fixed cells and the grid
# Global placement leaves the standard cells off the sites, so they are deleted in this
# session (nothing is written back) and the legality and grid checks judge the macros and
# fixed cells that remain. The exceptions on deleted registers would each warn.
utl::suppress_message STA 3294
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
printed {check_placement -verbose}
# A block is fed over its supply pins. The top is fed at the package bumps, which sign-off
# gives as source points, so its grid needs no pins.
set feed pins
if {[info exists ::env(CHECK_FEED)]} {
  set feed $::env(CHECK_FEED)
}
foreach name [dict values $supply_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "there is no net $name"
  } elseif {[llength [$net getBTerms]] == 0} {
    if {$feed eq "pins"} {
      fail "$name has no pins"
    }
    printed [list check_power_grid -net $name -dont_require_terminals]
  } else {
    printed [list check_power_grid -net $name]
  }
}

if {[llength $failures]} {
  puts "place checks: [llength $failures] failed"
  exit 1
}
puts "place checks: passed"
