# full scan: every DFFHQN becomes the SDFH of the same drive and threshold
# Only the scan pins are new. SI stays open until the chains are stitched by location
# after global placement.
set block [ord::get_db_block]

# The scan enable reaches the flops through a buffer of their own, because the clock gate
# on the port net is kept untouched and repair would not build a tree on that net.
set scan_enable [odb::dbNet_create $block scan_en_flops]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_buffer]
[$scan_buffer findITerm A] connect [$block findNet scan_en]
[$scan_buffer findITerm Y] connect $scan_enable

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set scan_master [[ord::get_db] findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops swapped for scan flops"
