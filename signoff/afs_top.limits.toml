kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each tile holds the other 1%

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

[power]
macro_mw.fakeram_256x64 = 3.0  # each record SRAM, for the static drop

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# core clock, 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# register port clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# pixel stream from the adjacent front end
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.365]

# phase-detect disparity and confidence
[[timing.port]]
name = ["pd_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]

# statistics DMA and lens position
[[timing.port]]
name = ["stat_*", "lens_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# any other functional port is held to the tightest interface budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# scan shift: a quarter of the 10 ns shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained pixel rate: four pixels a cycle
[[goal]]
figure = "bench_pixels_per_kilocycle"
min = 4000

# readout and tracker fit the vertical blank
[[goal]]
figure = "bench_blank_work_cycles"
max = 327680

# outline at RTL freeze: 464.724 x 193.86 um, set by the tile array, its 10 um channels and the SRAM column
[[goal]]
figure = "die_area_um2"
max = 90100
