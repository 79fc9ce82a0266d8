read_db $::env(EQUIV_DB)

# Cells without logic (taps, fillers, decaps) are left out, because the reference has no
# counterpart for them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [$master getMTerms]] == 0 || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_PLACED_NETLIST)

# scan outputs off
# The chains end on the scan outputs, which the RTL ties low, so these ports are taken off
# the copy that is proved. Their nets stay as inner wires.
set block [ord::get_db_block]
foreach pattern $::env(EQUIV_REMOVED_PORTS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      odb::dbBTerm_destroy $port
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
