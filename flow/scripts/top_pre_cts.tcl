# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the
# record units' registers. Their clock pins leave the net here and join a register leaf once the
# tree is built, so that the SRAMs and the record units share one latency.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
