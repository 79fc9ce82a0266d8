include = "signoff/afs_tile.limits.toml"
design = "designs/afs_tile.json"

[files]
synth = "build/afs_tile/synth/afs_tile.v"
def = "build/afs_tile/afs_tile_final.def"
gds = "build/afs_tile/orfs/results/asap7/afs_tile/base/6_final.gds"

# The SoC's bumps are 50 um apart on each rail, with the ground bumps halfway between the supply
# bumps. The tile's M6 straps are its supply pins, so each bump that falls on the tile feeds one
# strap of its rail.
[power]
sources.VDD = [["M6", 9.35, 22.214], ["M6", 59.35, 22.214]]
sources.VSS = [["M6", 34.35, 16.43], ["M6", 84.35, 16.43]]

[[mode]]
name = "func"
sdc = ["constraints/afs_tile.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/afs_tile.sdc"]
vars = { TIMING_MODE = "shift" }

# The band's record SRAM stands in the top's RTL, which the testbench runs around the tile.
[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "unread_input"
names = ["cfg_data[15]"]
reason = "the configuration bus is 16 bits wide for every band setting, and the widest tile field (coring and threshold) has 15"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the four chains by location"

# port budgets of the tile, from the top's floorplan
[[timing.port]]
name = "*"
input_ns = [0.04, 0.29]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst", "lane_index", "band_enable", "beat_*", "cfg_*", "scan_en"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.5]
