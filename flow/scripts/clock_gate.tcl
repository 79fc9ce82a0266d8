# The tile's clock gate is instantiated in the RTL. Repair would otherwise size or
# remove it, and the gated branch of the tree depends on it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    puts "clock gate [$inst getName] is kept"
  }
}
