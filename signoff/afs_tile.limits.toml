kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 cells of one tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop; the top holds the other 2%

[routing]
top_layer = "M6"               # the tile routes on M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# core clock, 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 93.69 x 31.59 um, 3:1 at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 2960
