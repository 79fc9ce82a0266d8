# Four chains, stitched by location once the cells have places. The flops are parted into
# four horizontal strips of equal count, and each chain runs west to east through its
# strip in columns that alternate north and south, from scan_in[c] to scan_out[c].
set block [ord::get_db_block]
set ::port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chains [llength [get_ports scan_in*]]
set column_width 4.0

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set flops [lsort -real -index 2 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  string match "BUF*" [[$inst getMaster] getName]
}

# New cells and nets are named without brackets, which the netlist and parasitics writers
# would otherwise read as bus bits.
proc plain_name {name} {
  string map {[ _ ] {} \\ {}} $name
}

# net behind the input port and its buffer, with a buffer added where the port has none
proc scan_input_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffered [odb::dbNet_create [ord::get_db_block] "[plain_name [$port getName]]_buffered"]
  [port_buffer $port $buffered] connect $net
  return $buffered
}

# a buffer beside the port, driving the given net; returns its open input
proc port_buffer {port output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::port_buffer_master "[plain_name [$port getName]]_buffer"]
  $buffer setLocation {*}[lrange [$port getFirstPinLocation] 1 2]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  return [$buffer findITerm A]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [[$iterm getInst] getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

# chain list for the shift simulation, in shift order
set chain_list [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order {}
  foreach flop $strip {
    lassign $flop inst x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend order [list $inst $column $along]
  }
  set order [lsort -real -index 2 $order]
  set order [lsort -integer -index 1 $order]

  set previous [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach link $order {
    set inst [lindex $link 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
    puts $chain_list "$chain [$inst getName]"
  }

  # The RTL ties scan_out low, through a port buffer or straight from a tie cell. The
  # chain takes the buffer's input, or a new port buffer in place of the tie cell.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set moved ""
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
    set moved [[$driver getInst] findITerm A]
    set net [$moved getNet]
  }
  if {$moved eq ""} {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      odb::dbInst_destroy $tie
      set driver ""
    }
    set moved [port_buffer $port $net]
  }
  $moved disconnect
  $moved connect $previous
  if {$driver ne "" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan: chain $chain has [llength $order] flops"
}
close $chain_list

# port buffers join the supplies
global_connect
