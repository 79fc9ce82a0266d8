# slow-corner timing of a placed or clocked top, with RESULTS_DIR, STAGE,
# LEVEL_SDC, REPORT and the libraries in LIB_FILES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# port budgets follow the tree once it is built
if {[string index $::env(STAGE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.txt
report_checks -path_delay max -group_path_count 3000 -format summary -digits 1 > $report.endpoints.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.txt
report_worst_slack -max > $report.summary.txt
report_worst_slack -min >> $report.summary.txt
report_tns >> $report.summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.txt
report_design_area >> $report.summary.txt
