# scan shift beside the functional mode
# Shift mode times reg_rst_n against reg_clk as well, and the reset bypass takes it to the
# core side of the register bridge, whose clock arrives some 380 ps after reg_clk's. Its hold is
# only seen, and repaired, with the shift constraints loaded as a second mode.
set_mode func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
