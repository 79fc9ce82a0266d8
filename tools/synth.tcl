set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# libraries and cell choice
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# registers as written
# Registers keep their names and polarity so that scan swapping, the slice plan and the
# register-by-register checks find every bit of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -include rtl {*}$env(SYNTH_RTL)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so synthesis adds no tree
# latency to the port paths.
set_clock_latency 0 [all_clocks]

# Synthesis aims at twice the layout's derate, which leaves room for the wires and
# legalisation that its estimate does not see.
set_timing_derate -late 1.10
set_timing_derate -early 0.95

if {[info exists env(SYNTH_DONT_TOUCH)]} {
  foreach pattern $env(SYNTH_DONT_TOUCH) {
    set_dont_touch [get_cells $pattern]
  }
}

if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
  synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)
} else {
  synthesize -effort $env(SYNTH_EFFORT)
}

report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat $netlist
