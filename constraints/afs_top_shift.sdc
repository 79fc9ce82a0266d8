source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Shift mode holds the scan enable on, and test_mode passes the raw resets past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# The block's timing views are written without drivers, because the chip adds its own
# driving cells and a driver here would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# data transitions
# Shift mode keeps the functional mode's limit, because both modes time the same nets.
set_max_transition 150 [current_design]

# core ports and the clk chains
# The tester drives every input and reads every output a quarter of the shift period from the edge.
set core [at_mean_arrival clk]
set core_inputs {pix_* pd_valid pd_data[*] stat_ready lens_ready rst_n reg_rst_n}
set core_outputs {pd_ready stat_valid stat_data[*] stat_last lens_valid lens_position[*] irq}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2500 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 2500 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# register port and the reg_clk chain
# reg_rst_n reaches both domains through the reset bypass, so it is timed against both clocks.
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[19]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_input_delay {*}$register -max 2500 -add_delay [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 -add_delay [get_ports reg_rst_n]
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# register bridge, reg_clk to clk
# The request level enters a two-flop synchronizer. The held write flag, word and data are
# sampled only after the synchronized request, so one core cycle bounds their skew.
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]

# register bridge, clk to reg_clk
# The acknowledge level enters a two-flop synchronizer, and the held response is loaded into
# reg_rdata only after it, so one core cycle bounds their skew.
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# record SRAM
# The SRAM has only a typical view, so its delays and checks are derated by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]
