# parasitics of a routed DEF as sign-off extracts them
# Via resistances are the platform's own (setRC.tcl), in ohms a cut.
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}
foreach file [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(EXTRACT_RULES)] {
  if {![file isfile $file]} {
    error "extract: cannot read $file"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
if {[info exists ::env(EXTRACT_DB)]} {
  write_db $::env(EXTRACT_DB)
}

set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
