include = "signoff/afs_tile.limits.toml"
design = "designs/afs_tile.json"

[files]
synth = "build/afs_tile/synth/afs_tile.v"
def = "build/afs_tile/afs_tile_final.def"
gds = "build/afs_tile/orfs/results/asap7/afs_tile/base/6_final.gds"

# The top's M7 straps feed the tile where they cross its M6 straps, so the drop is measured from
# those crossings (the west column's, which reads highest), and the drop from the bumps to M7 is
# counted at the top within its own 2%.
[power]
# written by scripts/tile_supply_sources.py build/afs_tile/views/afs_tile.lef --tile-x 23.328 --mesh-power-x 9.1
sources.VDD = [
  ["M6", 7.372, 11.414],
  ["M6", 18.172, 11.414],
  ["M6", 28.972, 11.414],
  ["M6", 39.772, 11.414],
  ["M6", 50.572, 11.414],
  ["M6", 61.372, 11.414],
  ["M6", 72.172, 11.414],
  ["M6", 82.972, 11.414],
  ["M6", 7.372, 16.814],
  ["M6", 18.172, 16.814],
  ["M6", 28.972, 16.814],
  ["M6", 39.772, 16.814],
  ["M6", 50.572, 16.814],
  ["M6", 61.372, 16.814],
  ["M6", 72.172, 16.814],
  ["M6", 82.972, 16.814],
  ["M6", 7.372, 22.214],
  ["M6", 18.172, 22.214],
  ["M6", 28.972, 22.214],
  ["M6", 39.772, 22.214],
  ["M6", 50.572, 22.214],
  ["M6", 61.372, 22.214],
  ["M6", 72.172, 22.214],
  ["M6", 82.972, 22.214],
  ["M6", 7.372, 27.614],
  ["M6", 18.172, 27.614],
  ["M6", 28.972, 27.614],
  ["M6", 39.772, 27.614],
  ["M6", 50.572, 27.614],
  ["M6", 61.372, 27.614],
  ["M6", 72.172, 27.614],
  ["M6", 82.972, 27.614],
]
sources.VSS = [
  ["M6", 1.972, 11.03],
  ["M6", 12.772, 11.03],
  ["M6", 23.572, 11.03],
  ["M6", 34.372, 11.03],
  ["M6", 45.172, 11.03],
  ["M6", 55.972, 11.03],
  ["M6", 66.772, 11.03],
  ["M6", 77.572, 11.03],
  ["M6", 88.372, 11.03],
  ["M6", 1.972, 16.43],
  ["M6", 12.772, 16.43],
  ["M6", 23.572, 16.43],
  ["M6", 34.372, 16.43],
  ["M6", 45.172, 16.43],
  ["M6", 55.972, 16.43],
  ["M6", 66.772, 16.43],
  ["M6", 77.572, 16.43],
  ["M6", 88.372, 16.43],
  ["M6", 1.972, 21.83],
  ["M6", 12.772, 21.83],
  ["M6", 23.572, 21.83],
  ["M6", 34.372, 21.83],
  ["M6", 45.172, 21.83],
  ["M6", 55.972, 21.83],
  ["M6", 66.772, 21.83],
  ["M6", 77.572, 21.83],
  ["M6", 88.372, 21.83],
  ["M6", 1.972, 27.23],
  ["M6", 12.772, 27.23],
  ["M6", 23.572, 27.23],
  ["M6", 34.372, 27.23],
  ["M6", 45.172, 27.23],
  ["M6", 55.972, 27.23],
  ["M6", 66.772, 27.23],
  ["M6", 77.572, 27.23],
  ["M6", 88.372, 27.23],
]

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

# release 1.1 power on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 3.70

# the data transition limit that each level's SDC sets
[timing]
max_slew_ns = 0.15
