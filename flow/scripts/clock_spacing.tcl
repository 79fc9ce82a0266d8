# spacing for the clock nets
# A clock net's coupling moves launch and capture apart, which the crosstalk bound charges to
# both setup and hold. The tree builder gives a rule to its upper levels only; every other clock
# net, the leaves included, is routed at twice the layer's spacing. Where CLOCK_TRUNK_SPACING is
# set, the tree builder's own rule on the trunk nets gives way to one with that many spacings.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_spacing]
if {$rule eq "NULL"} {
  create_ndr -name clock_spacing -spacing *2
  set rule [$block findNonDefaultRule clock_spacing]
}
set trunk_rule NULL
if {[info exists ::env(CLOCK_TRUNK_SPACING)]} {
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    create_ndr -name clock_trunk -width *2 -spacing *$::env(CLOCK_TRUNK_SPACING)
    set trunk_rule [$block findNonDefaultRule clock_trunk]
  }
}
set clocks 0
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set own [$net getNonDefaultRule]
  if {$own eq "NULL"} {
    $net setNonDefaultRule $rule
    incr clocks
  } elseif {$trunk_rule ne "NULL" && [$own getName] ne "clock_spacing" && [$own getName] ne "clock_trunk"} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "spacing: $clocks clock nets at double spacing, $trunks trunk nets at the trunk rule"
