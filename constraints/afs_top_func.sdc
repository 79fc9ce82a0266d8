source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Functional mode holds the scan enable and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The block's timing views are written without drivers, because the chip adds its own
# driving cells and a driver here would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# data transitions
# Slews are held to 150 ps, a sixth of the period, which keeps cell tables off their coarse
# last step (160 to 320 ps) and leaves room for crosstalk, which no step estimates. The limit is set
# on the design because synthesis and OpenROAD's repair ignore one given per clock, and the clock
# tree lies far inside it.
set_max_transition 150 [current_design]

# pixels
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 365 [get_ports pix_*]
set_input_delay {*}$core -min 0 [get_ports pix_*]

# phase detect
set_input_delay {*}$core -max 410 [get_ports {pd_valid pd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pd_valid pd_data[*]}]
set_output_delay {*}$core -max 455 [get_ports pd_ready]
set_output_delay {*}$core -min 0 [get_ports pd_ready]

# statistics and lens
set_input_delay {*}$core -max 455 [get_ports {stat_ready lens_ready}]
set_input_delay {*}$core -min 0 [get_ports {stat_ready lens_ready}]
set_output_delay {*}$core -max 455 [get_ports {stat_valid stat_data[*] stat_last lens_valid lens_position[*]}]
set_output_delay {*}$core -min 0 [get_ports {stat_valid stat_data[*] stat_last lens_valid lens_position[*]}]

# interrupt
set_output_delay {*}$core -max 455 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# scan ports of the clk chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 455 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 455 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# register port
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan port of the reg_clk chain
set_input_delay {*}$register -max 455 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 455 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[19]}]

# resets
# rst_n and reg_rst_n are asynchronous and reach only the first stages of their two-flop
# synchronizers. The zero input delay only starts the bounded path.
set_input_delay 0 -clock clk [get_ports {rst_n reg_rst_n}]
if {![info exists ::env(TIMING_VIEW)]} {
  # One core cycle bounds the wire from each reset port to its synchronizer.
  set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  # A synchronizer's first stage takes the reset at any time, so no hold check applies.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
} else {
  # The block's timing view gives the resets no arc, since the chip drives them asynchronously.
  # A view's setup arc would count the clock latency that the bound above leaves out; the bound
  # is met inside the block and signed off with its layout.
  set_false_path -from [get_ports {rst_n reg_rst_n}]
}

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
