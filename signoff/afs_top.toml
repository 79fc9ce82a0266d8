include = "signoff/afs_top.limits.toml"
design = "designs/afs_top.json"

[vars]
tile_views = "build/afs_tile/views"

[files]
synth = "build/afs_top/synth/afs_top.v"
def = "build/afs_top/afs_top_final.def"
gds = "build/afs_top/orfs/results/asap7/afs_top/base/6_final.gds"

[power]
# bump sources: written by scripts/bump_sources.py, do not edit
sources.VDD = [
  ["M9", 18.7, 19.0], ["M9", 18.7, 22.0], ["M9", 18.7, 25.0], ["M9", 18.7, 28.0],
  ["M9", 18.7, 31.0], ["M9", 18.7, 69.0], ["M9", 18.7, 72.0], ["M9", 18.7, 75.0],
  ["M9", 18.7, 78.0], ["M9", 18.7, 81.0], ["M9", 18.7, 119.0], ["M9", 18.7, 122.0],
  ["M9", 18.7, 125.0], ["M9", 18.7, 128.0], ["M9", 18.7, 131.0], ["M9", 18.7, 169.0],
  ["M9", 18.7, 172.0], ["M9", 18.7, 175.0], ["M9", 18.7, 178.0], ["M9", 18.7, 181.0],
  ["M9", 66.7, 19.0], ["M9", 66.7, 22.0], ["M9", 66.7, 25.0], ["M9", 66.7, 28.0],
  ["M9", 66.7, 31.0], ["M9", 66.7, 69.0], ["M9", 66.7, 72.0], ["M9", 66.7, 75.0],
  ["M9", 66.7, 78.0], ["M9", 66.7, 81.0], ["M9", 66.7, 119.0], ["M9", 66.7, 122.0],
  ["M9", 66.7, 125.0], ["M9", 66.7, 128.0], ["M9", 66.7, 131.0], ["M9", 66.7, 169.0],
  ["M9", 66.7, 172.0], ["M9", 66.7, 175.0], ["M9", 66.7, 178.0], ["M9", 66.7, 181.0],
  ["M9", 122.7, 19.0], ["M9", 122.7, 22.0], ["M9", 122.7, 25.0], ["M9", 122.7, 28.0],
  ["M9", 122.7, 31.0], ["M9", 122.7, 69.0], ["M9", 122.7, 72.0], ["M9", 122.7, 75.0],
  ["M9", 122.7, 78.0], ["M9", 122.7, 81.0], ["M9", 122.7, 119.0], ["M9", 122.7, 122.0],
  ["M9", 122.7, 125.0], ["M9", 122.7, 128.0], ["M9", 122.7, 131.0], ["M9", 122.7, 169.0],
  ["M9", 122.7, 172.0], ["M9", 122.7, 175.0], ["M9", 122.7, 178.0], ["M9", 122.7, 181.0],
  ["M9", 170.7, 19.0], ["M9", 170.7, 22.0], ["M9", 170.7, 25.0], ["M9", 170.7, 28.0],
  ["M9", 170.7, 31.0], ["M9", 170.7, 69.0], ["M9", 170.7, 72.0], ["M9", 170.7, 75.0],
  ["M9", 170.7, 78.0], ["M9", 170.7, 81.0], ["M9", 170.7, 119.0], ["M9", 170.7, 122.0],
  ["M9", 170.7, 125.0], ["M9", 170.7, 128.0], ["M9", 170.7, 131.0], ["M9", 170.7, 169.0],
  ["M9", 170.7, 172.0], ["M9", 170.7, 175.0], ["M9", 170.7, 178.0], ["M9", 170.7, 181.0],
  ["M9", 218.7, 19.0], ["M9", 218.7, 22.0], ["M9", 218.7, 25.0], ["M9", 218.7, 28.0],
  ["M9", 218.7, 31.0], ["M9", 218.7, 69.0], ["M9", 218.7, 72.0], ["M9", 218.7, 75.0],
  ["M9", 218.7, 78.0], ["M9", 218.7, 81.0], ["M9", 218.7, 119.0], ["M9", 218.7, 122.0],
  ["M9", 218.7, 125.0], ["M9", 218.7, 128.0], ["M9", 218.7, 131.0], ["M9", 218.7, 169.0],
  ["M9", 218.7, 172.0], ["M9", 218.7, 175.0], ["M9", 218.7, 178.0], ["M9", 218.7, 181.0],
  ["M9", 266.7, 19.0], ["M9", 266.7, 22.0], ["M9", 266.7, 25.0], ["M9", 266.7, 28.0],
  ["M9", 266.7, 31.0], ["M9", 266.7, 69.0], ["M9", 266.7, 72.0], ["M9", 266.7, 75.0],
  ["M9", 266.7, 78.0], ["M9", 266.7, 81.0], ["M9", 266.7, 119.0], ["M9", 266.7, 122.0],
  ["M9", 266.7, 125.0], ["M9", 266.7, 128.0], ["M9", 266.7, 131.0], ["M9", 266.7, 169.0],
  ["M9", 266.7, 172.0], ["M9", 266.7, 175.0], ["M9", 266.7, 178.0], ["M9", 266.7, 181.0],
  ["M9", 314.7, 19.0], ["M9", 314.7, 22.0], ["M9", 314.7, 25.0], ["M9", 314.7, 28.0],
  ["M9", 314.7, 31.0], ["M9", 314.7, 69.0], ["M9", 314.7, 72.0], ["M9", 314.7, 75.0],
  ["M9", 314.7, 78.0], ["M9", 314.7, 81.0], ["M9", 314.7, 119.0], ["M9", 314.7, 122.0],
  ["M9", 314.7, 125.0], ["M9", 314.7, 128.0], ["M9", 314.7, 131.0], ["M9", 314.7, 169.0],
  ["M9", 314.7, 172.0], ["M9", 314.7, 175.0], ["M9", 314.7, 178.0], ["M9", 314.7, 181.0],
  ["M9", 370.7, 19.0], ["M9", 370.7, 22.0], ["M9", 370.7, 25.0], ["M9", 370.7, 28.0],
  ["M9", 370.7, 31.0], ["M9", 370.7, 69.0], ["M9", 370.7, 72.0], ["M9", 370.7, 75.0],
  ["M9", 370.7, 78.0], ["M9", 370.7, 81.0], ["M9", 370.7, 119.0], ["M9", 370.7, 122.0],
  ["M9", 370.7, 125.0], ["M9", 370.7, 128.0], ["M9", 370.7, 131.0], ["M9", 370.7, 169.0],
  ["M9", 370.7, 172.0], ["M9", 370.7, 175.0], ["M9", 370.7, 178.0], ["M9", 370.7, 181.0],
  ["M9", 418.7, 19.0], ["M9", 418.7, 22.0], ["M9", 418.7, 25.0], ["M9", 418.7, 28.0],
  ["M9", 418.7, 31.0], ["M9", 418.7, 69.0], ["M9", 418.7, 72.0], ["M9", 418.7, 75.0],
  ["M9", 418.7, 78.0], ["M9", 418.7, 81.0], ["M9", 418.7, 119.0], ["M9", 418.7, 122.0],
  ["M9", 418.7, 125.0], ["M9", 418.7, 128.0], ["M9", 418.7, 131.0], ["M9", 418.7, 169.0],
  ["M9", 418.7, 172.0], ["M9", 418.7, 175.0], ["M9", 418.7, 178.0], ["M9", 418.7, 181.0],
]
sources.VSS = [
  ["M9", 30.7, 44.0], ["M9", 30.7, 47.0], ["M9", 30.7, 50.0], ["M9", 30.7, 53.0],
  ["M9", 30.7, 56.0], ["M9", 30.7, 94.0], ["M9", 30.7, 97.0], ["M9", 30.7, 100.0],
  ["M9", 30.7, 103.0], ["M9", 30.7, 106.0], ["M9", 30.7, 144.0], ["M9", 30.7, 147.0],
  ["M9", 30.7, 150.0], ["M9", 30.7, 153.0], ["M9", 30.7, 156.0], ["M9", 78.7, 44.0],
  ["M9", 78.7, 47.0], ["M9", 78.7, 50.0], ["M9", 78.7, 53.0], ["M9", 78.7, 56.0],
  ["M9", 78.7, 94.0], ["M9", 78.7, 97.0], ["M9", 78.7, 100.0], ["M9", 78.7, 103.0],
  ["M9", 78.7, 106.0], ["M9", 78.7, 144.0], ["M9", 78.7, 147.0], ["M9", 78.7, 150.0],
  ["M9", 78.7, 153.0], ["M9", 78.7, 156.0], ["M9", 126.7, 44.0], ["M9", 126.7, 47.0],
  ["M9", 126.7, 50.0], ["M9", 126.7, 53.0], ["M9", 126.7, 56.0], ["M9", 126.7, 94.0],
  ["M9", 126.7, 97.0], ["M9", 126.7, 100.0], ["M9", 126.7, 103.0], ["M9", 126.7, 106.0],
  ["M9", 126.7, 144.0], ["M9", 126.7, 147.0], ["M9", 126.7, 150.0], ["M9", 126.7, 153.0],
  ["M9", 126.7, 156.0], ["M9", 182.7, 44.0], ["M9", 182.7, 47.0], ["M9", 182.7, 50.0],
  ["M9", 182.7, 53.0], ["M9", 182.7, 56.0], ["M9", 182.7, 94.0], ["M9", 182.7, 97.0],
  ["M9", 182.7, 100.0], ["M9", 182.7, 103.0], ["M9", 182.7, 106.0], ["M9", 182.7, 144.0],
  ["M9", 182.7, 147.0], ["M9", 182.7, 150.0], ["M9", 182.7, 153.0], ["M9", 182.7, 156.0],
  ["M9", 230.7, 44.0], ["M9", 230.7, 47.0], ["M9", 230.7, 50.0], ["M9", 230.7, 53.0],
  ["M9", 230.7, 56.0], ["M9", 230.7, 94.0], ["M9", 230.7, 97.0], ["M9", 230.7, 100.0],
  ["M9", 230.7, 103.0], ["M9", 230.7, 106.0], ["M9", 230.7, 144.0], ["M9", 230.7, 147.0],
  ["M9", 230.7, 150.0], ["M9", 230.7, 153.0], ["M9", 230.7, 156.0], ["M9", 278.7, 44.0],
  ["M9", 278.7, 47.0], ["M9", 278.7, 50.0], ["M9", 278.7, 53.0], ["M9", 278.7, 56.0],
  ["M9", 278.7, 94.0], ["M9", 278.7, 97.0], ["M9", 278.7, 100.0], ["M9", 278.7, 103.0],
  ["M9", 278.7, 106.0], ["M9", 278.7, 144.0], ["M9", 278.7, 147.0], ["M9", 278.7, 150.0],
  ["M9", 278.7, 153.0], ["M9", 278.7, 156.0], ["M9", 326.7, 44.0], ["M9", 326.7, 47.0],
  ["M9", 326.7, 50.0], ["M9", 326.7, 53.0], ["M9", 326.7, 56.0], ["M9", 326.7, 94.0],
  ["M9", 326.7, 97.0], ["M9", 326.7, 100.0], ["M9", 326.7, 103.0], ["M9", 326.7, 106.0],
  ["M9", 326.7, 144.0], ["M9", 326.7, 147.0], ["M9", 326.7, 150.0], ["M9", 326.7, 153.0],
  ["M9", 326.7, 156.0], ["M9", 382.7, 44.0], ["M9", 382.7, 47.0], ["M9", 382.7, 50.0],
  ["M9", 382.7, 53.0], ["M9", 382.7, 56.0], ["M9", 382.7, 94.0], ["M9", 382.7, 97.0],
  ["M9", 382.7, 100.0], ["M9", 382.7, 103.0], ["M9", 382.7, 106.0], ["M9", 382.7, 144.0],
  ["M9", 382.7, 147.0], ["M9", 382.7, 150.0], ["M9", 382.7, 153.0], ["M9", 382.7, 156.0],
  ["M9", 430.7, 44.0], ["M9", 430.7, 47.0], ["M9", 430.7, 50.0], ["M9", 430.7, 53.0],
  ["M9", 430.7, 56.0], ["M9", 430.7, 94.0], ["M9", 430.7, 97.0], ["M9", 430.7, 100.0],
  ["M9", 430.7, 103.0], ["M9", 430.7, 106.0], ["M9", 430.7, 144.0], ["M9", 430.7, 147.0],
  ["M9", 430.7, 150.0], ["M9", 430.7, 153.0], ["M9", 430.7, 156.0],
]
# end of bump sources

[[mode]]
name = "func"
sdc = ["constraints/afs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afs_top_shift.sdc"]

[[macro]]
name = "afs_tile"
lef = "$tile_views/afs_tile.lef"
gds = "build/afs_tile/orfs/results/asap7/afs_tile/base/6_final.gds"
lib = { slow = "$tile_views/afs_tile_slow.lib", typical = "$tile_views/afs_tile_typical.lib", fast = "$tile_views/afs_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes both resets straight to the logic, and the tester holds them steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins; each enters a two-flop synchroniser in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q*", "u_reg_bridge.acknowledge_q*"]
reason = "request and acknowledge levels of the register bridge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_write_q*", "u_reg_bridge.request_word_q*", "u_reg_bridge.request_wdata_q*", "u_reg_bridge.response_q*"]
reason = "held from before the request level rises (or the acknowledge level for the response) until the other side has seen it"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test inputs, held constant in each mode"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface specification has the bridge ignore bits 1:0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains 16 to 19 during placement"

# release 1.1 power on the workload at the typical corner, tiles and SRAMs included
[[goal]]
figure = "power_mw"
max = 97

# Each fault plants a survivor of the mutant check in every tile or in the tracker. In the place where
# it survived none shows at a port, so the rules that check-rules binds into the testbench must catch
# them. The coring fault also shows at the ports of bands 0 to 2.
[[fault]]
patch = "tests/faults/tile_gate_open.patch"
command = "make check-rules"
says = "tile clock pulsed with its band disabled"

[[fault]]
patch = "tests/faults/tile_flags_reset.patch"
command = "make check-rules"
says = "span flags not all clear after a tile reset"

[[fault]]
patch = "tests/faults/tile_coring_write.patch"
command = "make check-rules"
says = "coring changed"

[[fault]]
patch = "tests/faults/tracker_latched_fresh.patch"
command = "make check-rules"
says = "latched phase-detect flag"

[[fault]]
name = "tile_coring_write_ports"
patch = "tests/faults/tile_coring_write.patch"
fails = "bench"

# Faults of the tile's clock gates. The history and lane-sum faults show at no port, so the rules
# and the held-gate run of check-gating must catch them. The stage fault shows at every port that
# carries records.
[[fault]]
patch = "tests/faults/tile_history_reset.patch"
command = "make check-gating"
says = "history not clear when the tile reset ends"

[[fault]]
patch = "tests/faults/tile_stage_enable_late.patch"
command = "make check-gating"
says = "stat_data is"

[[fault]]
name = "tile_stage_enable_late_ports"
patch = "tests/faults/tile_stage_enable_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tile_lane_valid_gated.patch"
command = "make check-gating"
says = "sum_out_valid of the held tile"

# the data transition limit that each level's SDC sets
[timing]
max_slew_ns = 0.15
