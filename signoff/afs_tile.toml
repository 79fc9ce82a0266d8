include = "signoff/afs_tile.limits.toml"
design = "designs/afs_tile.json"

[files]
synth = "build/afs_tile/synth/afs_tile.v"
def = "build/afs_tile/afs_tile_final.def"
gds = "build/afs_tile/orfs/results/asap7/afs_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afs_tile.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/afs_tile.sdc"]
vars = { TIMING_MODE = "shift" }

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
