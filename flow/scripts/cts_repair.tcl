# Port budgets count from the built tree's mean arrival, so the constraints are read
# again before setup and hold are repaired.
# Setup is repaired here only where the tree broke it. With the clock gates the repair otherwise
# traded sizes for area and then buffered the paths it had slowed, 567 buffers and 1% of area on
# a tile that met setup, and the routed tile stood above its 60% utilization bound.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
