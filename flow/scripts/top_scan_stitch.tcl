set block [ord::get_db_block]

# chain members by clock
set register_flops {}
foreach inst [all_registers -clock reg_clk -edge_triggered] {
  lappend register_flops [sta::sta_to_db_inst $inst]
}
set core_flops {}
set register_chain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$inst in $register_flops} {
    lappend register_chain $inst
  } else {
    lappend core_flops $inst
  }
}

# serpentine order over 10 um columns, west to east
proc serpentine {insts} {
  set keyed {}
  set column [ord::microns_to_dbu 10]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {$x / $column}]
    set along [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# chain, from its scan_in port to its scan_out port
# A chain never ends on a synchronizer's first stage, since that flop must feed only the second.
proc stitch {block index flops chain_list} {
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$source eq "NULL"} {
    error "scan_in\[$index\] has no net"
  }
  foreach flop $flops {
    puts $chain_list "$index [$flop getName]"
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $source
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $source
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "scan: chain $index holds [llength $flops] flops"
}

# chain list for the shift simulation
set chain_list [open $::env(REPORTS_DIR)/scan_chains.txt w]

# three clk chains start on the west edge and end on the east edge
# Neighbours in the serpentine go to different chains in turn, so each chain spans the die.
set chains {{} {} {}}
set position 0
foreach flop [serpentine $core_flops] {
  lset chains [expr {$position % 3}] end+1 $flop
  incr position
}
for {set chain 0} {$chain < 3} {incr chain} {
  stitch $block [expr {16 + $chain}] [lindex $chains $chain] $chain_list
}

# the reg_clk chain
stitch $block 19 [serpentine $register_chain] $chain_list
close $chain_list
