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
  ["M9", 114.7, 19.0], ["M9", 114.7, 22.0], ["M9", 114.7, 25.0], ["M9", 114.7, 28.0],
  ["M9", 114.7, 31.0], ["M9", 114.7, 69.0], ["M9", 114.7, 72.0], ["M9", 114.7, 75.0],
  ["M9", 114.7, 78.0], ["M9", 114.7, 81.0], ["M9", 114.7, 119.0], ["M9", 114.7, 122.0],
  ["M9", 114.7, 125.0], ["M9", 114.7, 128.0], ["M9", 114.7, 131.0], ["M9", 114.7, 169.0],
  ["M9", 114.7, 172.0], ["M9", 114.7, 175.0], ["M9", 114.7, 178.0], ["M9", 114.7, 181.0],
  ["M9", 162.7, 19.0], ["M9", 162.7, 22.0], ["M9", 162.7, 25.0], ["M9", 162.7, 28.0],
  ["M9", 162.7, 31.0], ["M9", 162.7, 69.0], ["M9", 162.7, 72.0], ["M9", 162.7, 75.0],
  ["M9", 162.7, 78.0], ["M9", 162.7, 81.0], ["M9", 162.7, 119.0], ["M9", 162.7, 122.0],
  ["M9", 162.7, 125.0], ["M9", 162.7, 128.0], ["M9", 162.7, 131.0], ["M9", 162.7, 169.0],
  ["M9", 162.7, 172.0], ["M9", 162.7, 175.0], ["M9", 162.7, 178.0], ["M9", 162.7, 181.0],
  ["M9", 210.7, 19.0], ["M9", 210.7, 22.0], ["M9", 210.7, 25.0], ["M9", 210.7, 28.0],
  ["M9", 210.7, 31.0], ["M9", 210.7, 69.0], ["M9", 210.7, 72.0], ["M9", 210.7, 75.0],
  ["M9", 210.7, 78.0], ["M9", 210.7, 81.0], ["M9", 210.7, 119.0], ["M9", 210.7, 122.0],
  ["M9", 210.7, 125.0], ["M9", 210.7, 128.0], ["M9", 210.7, 131.0], ["M9", 210.7, 169.0],
  ["M9", 210.7, 172.0], ["M9", 210.7, 175.0], ["M9", 210.7, 178.0], ["M9", 210.7, 181.0],
  ["M9", 258.7, 19.0], ["M9", 258.7, 22.0], ["M9", 258.7, 25.0], ["M9", 258.7, 28.0],
  ["M9", 258.7, 31.0], ["M9", 258.7, 69.0], ["M9", 258.7, 72.0], ["M9", 258.7, 75.0],
  ["M9", 258.7, 78.0], ["M9", 258.7, 81.0], ["M9", 258.7, 119.0], ["M9", 258.7, 122.0],
  ["M9", 258.7, 125.0], ["M9", 258.7, 128.0], ["M9", 258.7, 131.0], ["M9", 258.7, 169.0],
  ["M9", 258.7, 172.0], ["M9", 258.7, 175.0], ["M9", 258.7, 178.0], ["M9", 258.7, 181.0],
  ["M9", 306.7, 19.0], ["M9", 306.7, 22.0], ["M9", 306.7, 25.0], ["M9", 306.7, 28.0],
  ["M9", 306.7, 31.0], ["M9", 306.7, 69.0], ["M9", 306.7, 72.0], ["M9", 306.7, 75.0],
  ["M9", 306.7, 78.0], ["M9", 306.7, 81.0], ["M9", 306.7, 119.0], ["M9", 306.7, 122.0],
  ["M9", 306.7, 125.0], ["M9", 306.7, 128.0], ["M9", 306.7, 131.0], ["M9", 306.7, 169.0],
  ["M9", 306.7, 172.0], ["M9", 306.7, 175.0], ["M9", 306.7, 178.0], ["M9", 306.7, 181.0],
  ["M9", 354.7, 19.0], ["M9", 354.7, 22.0], ["M9", 354.7, 25.0], ["M9", 354.7, 28.0],
  ["M9", 354.7, 31.0], ["M9", 354.7, 69.0], ["M9", 354.7, 72.0], ["M9", 354.7, 75.0],
  ["M9", 354.7, 78.0], ["M9", 354.7, 81.0], ["M9", 354.7, 119.0], ["M9", 354.7, 122.0],
  ["M9", 354.7, 125.0], ["M9", 354.7, 128.0], ["M9", 354.7, 131.0], ["M9", 354.7, 169.0],
  ["M9", 354.7, 172.0], ["M9", 354.7, 175.0], ["M9", 354.7, 178.0], ["M9", 354.7, 181.0],
  ["M9", 402.7, 19.0], ["M9", 402.7, 22.0], ["M9", 402.7, 25.0], ["M9", 402.7, 28.0],
  ["M9", 402.7, 31.0], ["M9", 402.7, 69.0], ["M9", 402.7, 72.0], ["M9", 402.7, 75.0],
  ["M9", 402.7, 78.0], ["M9", 402.7, 81.0], ["M9", 402.7, 119.0], ["M9", 402.7, 122.0],
  ["M9", 402.7, 125.0], ["M9", 402.7, 128.0], ["M9", 402.7, 131.0], ["M9", 402.7, 169.0],
  ["M9", 402.7, 172.0], ["M9", 402.7, 175.0], ["M9", 402.7, 178.0], ["M9", 402.7, 181.0],
  ["M9", 450.7, 19.0], ["M9", 450.7, 22.0], ["M9", 450.7, 25.0], ["M9", 450.7, 28.0],
  ["M9", 450.7, 31.0], ["M9", 450.7, 69.0], ["M9", 450.7, 72.0], ["M9", 450.7, 75.0],
  ["M9", 450.7, 78.0], ["M9", 450.7, 81.0], ["M9", 450.7, 119.0], ["M9", 450.7, 122.0],
  ["M9", 450.7, 125.0], ["M9", 450.7, 128.0], ["M9", 450.7, 131.0], ["M9", 450.7, 169.0],
  ["M9", 450.7, 172.0], ["M9", 450.7, 175.0], ["M9", 450.7, 178.0], ["M9", 450.7, 181.0],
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
  ["M9", 126.7, 156.0], ["M9", 174.7, 44.0], ["M9", 174.7, 47.0], ["M9", 174.7, 50.0],
  ["M9", 174.7, 53.0], ["M9", 174.7, 56.0], ["M9", 174.7, 94.0], ["M9", 174.7, 97.0],
  ["M9", 174.7, 100.0], ["M9", 174.7, 103.0], ["M9", 174.7, 106.0], ["M9", 174.7, 144.0],
  ["M9", 174.7, 147.0], ["M9", 174.7, 150.0], ["M9", 174.7, 153.0], ["M9", 174.7, 156.0],
  ["M9", 222.7, 44.0], ["M9", 222.7, 47.0], ["M9", 222.7, 50.0], ["M9", 222.7, 53.0],
  ["M9", 222.7, 56.0], ["M9", 222.7, 94.0], ["M9", 222.7, 97.0], ["M9", 222.7, 100.0],
  ["M9", 222.7, 103.0], ["M9", 222.7, 106.0], ["M9", 222.7, 144.0], ["M9", 222.7, 147.0],
  ["M9", 222.7, 150.0], ["M9", 222.7, 153.0], ["M9", 222.7, 156.0], ["M9", 270.7, 44.0],
  ["M9", 270.7, 47.0], ["M9", 270.7, 50.0], ["M9", 270.7, 53.0], ["M9", 270.7, 56.0],
  ["M9", 270.7, 94.0], ["M9", 270.7, 97.0], ["M9", 270.7, 100.0], ["M9", 270.7, 103.0],
  ["M9", 270.7, 106.0], ["M9", 270.7, 144.0], ["M9", 270.7, 147.0], ["M9", 270.7, 150.0],
  ["M9", 270.7, 153.0], ["M9", 270.7, 156.0], ["M9", 318.7, 44.0], ["M9", 318.7, 47.0],
  ["M9", 318.7, 50.0], ["M9", 318.7, 53.0], ["M9", 318.7, 56.0], ["M9", 318.7, 94.0],
  ["M9", 318.7, 97.0], ["M9", 318.7, 100.0], ["M9", 318.7, 103.0], ["M9", 318.7, 106.0],
  ["M9", 318.7, 144.0], ["M9", 318.7, 147.0], ["M9", 318.7, 150.0], ["M9", 318.7, 153.0],
  ["M9", 318.7, 156.0], ["M9", 366.7, 44.0], ["M9", 366.7, 47.0], ["M9", 366.7, 50.0],
  ["M9", 366.7, 53.0], ["M9", 366.7, 56.0], ["M9", 366.7, 94.0], ["M9", 366.7, 97.0],
  ["M9", 366.7, 100.0], ["M9", 366.7, 103.0], ["M9", 366.7, 106.0], ["M9", 366.7, 144.0],
  ["M9", 366.7, 147.0], ["M9", 366.7, 150.0], ["M9", 366.7, 153.0], ["M9", 366.7, 156.0],
  ["M9", 414.7, 44.0], ["M9", 414.7, 47.0], ["M9", 414.7, 50.0], ["M9", 414.7, 53.0],
  ["M9", 414.7, 56.0], ["M9", 414.7, 94.0], ["M9", 414.7, 97.0], ["M9", 414.7, 100.0],
  ["M9", 414.7, 103.0], ["M9", 414.7, 106.0], ["M9", 414.7, 144.0], ["M9", 414.7, 147.0],
  ["M9", 414.7, 150.0], ["M9", 414.7, 153.0], ["M9", 414.7, 156.0], ["M9", 462.7, 44.0],
  ["M9", 462.7, 47.0], ["M9", 462.7, 50.0], ["M9", 462.7, 53.0], ["M9", 462.7, 56.0],
  ["M9", 462.7, 94.0], ["M9", 462.7, 97.0], ["M9", 462.7, 100.0], ["M9", 462.7, 103.0],
  ["M9", 462.7, 106.0], ["M9", 462.7, 144.0], ["M9", 462.7, 147.0], ["M9", 462.7, 150.0],
  ["M9", 462.7, 153.0], ["M9", 462.7, 156.0],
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
