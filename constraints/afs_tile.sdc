# Times in ps and capacitance in fF, the units of the ASAP7 libraries.

# Mode func holds scan_en low and shift holds it high. Without TIMING_MODE the flow
# times the functional clock with scan_en free, so that repair also covers the shift paths.
set mode flow
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}

# core clock
if {$mode ne "shift"} {
  create_clock -name clk -period 909 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode
if {$mode eq "func"} {
  # functional mode: the scan enable is held low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: the scan enable is held high
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The tile's timing views are written without drivers, because the top adds its own
# driving cells and a driver here would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# data transitions
# Slews are held to 150 ps, a sixth of the 909 ps period, which keeps cell tables off their coarse
# last step (160 to 320 ps) and leaves room for crosstalk, which no step estimates. The limit is set
# on the design because synthesis and OpenROAD's repair ignore one given per clock, and the clock
# tree lies far inside it.
set_max_transition 150 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast inputs
# The top's broadcast registers reach the farthest tile over about 500 um, so the outside
# keeps 600 ps and the tile captures every such input next to its pin.
set broadcast [get_ports {rst lane_index* band_enable beat_* cfg_* scan_en}]
set_input_delay {*}$outside -max 600 $broadcast
set_input_delay {*}$outside -min 20 $broadcast

# The scan enable changes only between the shift and capture phases of a test, while the
# clock is held, so the flow gives it two cycles. Sign-off holds it constant in both modes.
if {$mode eq "flow"} {
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# lane sum
# The lane sum leaves the west neighbour's output register one tile pitch (100 um) away.
# Its 180 ps inside the neighbour and 100 ps of wire form the input budget, and the wire
# with this tile's 590 ps for the 44-bit add forms the output budget.
set_input_delay {*}$outside -max 290 [get_ports sum_in_*]
set_input_delay {*}$outside -min 40 [get_ports sum_in_*]
set_output_delay {*}$outside -max 700 [get_ports sum_out_*]
set_output_delay {*}$outside -min 0 [get_ports sum_out_*]

# scan chains
# Outside shift mode the scan ports keep the budgets of the broadcast inputs and of the
# lane sum outputs, so that no endpoint is left untimed. The early scan input arrival is
# that of shift mode in every mode, so that the flow repairs hold for shifting.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
  set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
} else {
  set_input_delay {*}$outside -max 600 [get_ports scan_in*]
  set_output_delay {*}$outside -max 700 [get_ports scan_out*]
}
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
