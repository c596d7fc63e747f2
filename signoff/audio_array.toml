include = "signoff/audio_array.limits.toml"
design = "designs/audio_array.json"

[files]
synth = "build/audio_array/synth/audio_array.v"
def = "build/audio_array/results/asap7/audio_array/base/6_final.def"
gds = "build/audio_array/results/asap7/audio_array/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/audio_array/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/audio_array/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/audio_array/bist.sdc"]

# the tile's views as the top was laid out with them: the top flow copies the tile flow's
# abstract, timing views and GDS together into build/audio_array/tile
[[macro]]
name = "audio_tile"
lef = "build/audio_array/tile/audio_tile.lef"
gds = "build/audio_array/tile/audio_tile.gds"
lib = { slow = "build/audio_array/tile/audio_tile_slow.lib", typical = "build/audio_array/tile/audio_tile_typical.lib", fast = "build/audio_array/tile/audio_tile_fast.lib" }

# scan is stitched after placement; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 17 chains after global placement, which also drives the tiles' scan inputs, tied low in the synthesized netlist and unused while scan_en is low"

# clock domains: core_clk and apb_clk meet only in the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["core_in_reset", "u_apb_register_file.acknowledge", "u_apb_register_file.interrupt", "u_apb_register_file.u_apb_bridge.request"]
reason = "single-bit request and acknowledge of the four-phase handshake, the interrupt and the core reset state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_register_file.u_apb_bridge.command_write", "u_apb_register_file.u_apb_bridge.command_wdata", "u_apb_register_file.u_apb_bridge.command_address"]
reason = "the command is held from before the request rises until the acknowledge returns, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_register_file.response_data", "u_apb_register_file.response_error"]
reason = "the response is held from before the acknowledge rises until the request falls, and the bridge takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data, read by the tiles only while scan_en shifts their chains; the chains without top registers start at a tile's scan input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_synchronizer.first_stage"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_synchronizer.first_stage"]
reason = "asynchronous assertion, release through the APB reset synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "s_axis_tlast is accepted and ignored, as the interface states"



# the bump array: 24 VDD and 24 VSS bumps at a 50 um pitch, each entered at 12 points on the
# three M9 straps of its net under its 16 um pad, as flow/audio_array/bumps.tcl writes them
[power]
sources.VDD = [
  ["M9", 46.270, 24.840], ["M9", 46.270, 28.840], ["M9", 46.270, 32.840], ["M9", 46.270, 36.840],
  ["M9", 41.270, 24.840], ["M9", 41.270, 28.840], ["M9", 41.270, 32.840], ["M9", 41.270, 36.840],
  ["M9", 36.270, 24.840], ["M9", 36.270, 28.840], ["M9", 36.270, 32.840], ["M9", 36.270, 36.840],
  ["M9", 46.270, 124.840], ["M9", 46.270, 128.840], ["M9", 46.270, 132.840], ["M9", 46.270, 136.840],
  ["M9", 41.270, 124.840], ["M9", 41.270, 128.840], ["M9", 41.270, 132.840], ["M9", 41.270, 136.840],
  ["M9", 36.270, 124.840], ["M9", 36.270, 128.840], ["M9", 36.270, 132.840], ["M9", 36.270, 136.840],
  ["M9", 96.270, 74.840], ["M9", 96.270, 78.840], ["M9", 96.270, 82.840], ["M9", 96.270, 86.840],
  ["M9", 91.270, 74.840], ["M9", 91.270, 78.840], ["M9", 91.270, 82.840], ["M9", 91.270, 86.840],
  ["M9", 86.270, 74.840], ["M9", 86.270, 78.840], ["M9", 86.270, 82.840], ["M9", 86.270, 86.840],
  ["M9", 96.270, 174.840], ["M9", 96.270, 178.840], ["M9", 96.270, 182.840], ["M9", 96.270, 186.840],
  ["M9", 91.270, 174.840], ["M9", 91.270, 178.840], ["M9", 91.270, 182.840], ["M9", 91.270, 186.840],
  ["M9", 86.270, 174.840], ["M9", 86.270, 178.840], ["M9", 86.270, 182.840], ["M9", 86.270, 186.840],
  ["M9", 146.270, 24.840], ["M9", 146.270, 28.840], ["M9", 146.270, 32.840], ["M9", 146.270, 36.840],
  ["M9", 141.270, 24.840], ["M9", 141.270, 28.840], ["M9", 141.270, 32.840], ["M9", 141.270, 36.840],
  ["M9", 136.270, 24.840], ["M9", 136.270, 28.840], ["M9", 136.270, 32.840], ["M9", 136.270, 36.840],
  ["M9", 146.270, 124.840], ["M9", 146.270, 128.840], ["M9", 146.270, 132.840], ["M9", 146.270, 136.840],
  ["M9", 141.270, 124.840], ["M9", 141.270, 128.840], ["M9", 141.270, 132.840], ["M9", 141.270, 136.840],
  ["M9", 136.270, 124.840], ["M9", 136.270, 128.840], ["M9", 136.270, 132.840], ["M9", 136.270, 136.840],
  ["M9", 196.270, 74.840], ["M9", 196.270, 78.840], ["M9", 196.270, 82.840], ["M9", 196.270, 86.840],
  ["M9", 191.270, 74.840], ["M9", 191.270, 78.840], ["M9", 191.270, 82.840], ["M9", 191.270, 86.840],
  ["M9", 186.270, 74.840], ["M9", 186.270, 78.840], ["M9", 186.270, 82.840], ["M9", 186.270, 86.840],
  ["M9", 196.270, 174.840], ["M9", 196.270, 178.840], ["M9", 196.270, 182.840], ["M9", 196.270, 186.840],
  ["M9", 191.270, 174.840], ["M9", 191.270, 178.840], ["M9", 191.270, 182.840], ["M9", 191.270, 186.840],
  ["M9", 186.270, 174.840], ["M9", 186.270, 178.840], ["M9", 186.270, 182.840], ["M9", 186.270, 186.840],
  ["M9", 246.270, 24.840], ["M9", 246.270, 28.840], ["M9", 246.270, 32.840], ["M9", 246.270, 36.840],
  ["M9", 241.270, 24.840], ["M9", 241.270, 28.840], ["M9", 241.270, 32.840], ["M9", 241.270, 36.840],
  ["M9", 236.270, 24.840], ["M9", 236.270, 28.840], ["M9", 236.270, 32.840], ["M9", 236.270, 36.840],
  ["M9", 246.270, 124.840], ["M9", 246.270, 128.840], ["M9", 246.270, 132.840], ["M9", 246.270, 136.840],
  ["M9", 241.270, 124.840], ["M9", 241.270, 128.840], ["M9", 241.270, 132.840], ["M9", 241.270, 136.840],
  ["M9", 236.270, 124.840], ["M9", 236.270, 128.840], ["M9", 236.270, 132.840], ["M9", 236.270, 136.840],
  ["M9", 296.270, 74.840], ["M9", 296.270, 78.840], ["M9", 296.270, 82.840], ["M9", 296.270, 86.840],
  ["M9", 291.270, 74.840], ["M9", 291.270, 78.840], ["M9", 291.270, 82.840], ["M9", 291.270, 86.840],
  ["M9", 286.270, 74.840], ["M9", 286.270, 78.840], ["M9", 286.270, 82.840], ["M9", 286.270, 86.840],
  ["M9", 296.270, 174.840], ["M9", 296.270, 178.840], ["M9", 296.270, 182.840], ["M9", 296.270, 186.840],
  ["M9", 291.270, 174.840], ["M9", 291.270, 178.840], ["M9", 291.270, 182.840], ["M9", 291.270, 186.840],
  ["M9", 286.270, 174.840], ["M9", 286.270, 178.840], ["M9", 286.270, 182.840], ["M9", 286.270, 186.840],
  ["M9", 346.270, 24.840], ["M9", 346.270, 28.840], ["M9", 346.270, 32.840], ["M9", 346.270, 36.840],
  ["M9", 341.270, 24.840], ["M9", 341.270, 28.840], ["M9", 341.270, 32.840], ["M9", 341.270, 36.840],
  ["M9", 336.270, 24.840], ["M9", 336.270, 28.840], ["M9", 336.270, 32.840], ["M9", 336.270, 36.840],
  ["M9", 346.270, 124.840], ["M9", 346.270, 128.840], ["M9", 346.270, 132.840], ["M9", 346.270, 136.840],
  ["M9", 341.270, 124.840], ["M9", 341.270, 128.840], ["M9", 341.270, 132.840], ["M9", 341.270, 136.840],
  ["M9", 336.270, 124.840], ["M9", 336.270, 128.840], ["M9", 336.270, 132.840], ["M9", 336.270, 136.840],
  ["M9", 396.270, 74.840], ["M9", 396.270, 78.840], ["M9", 396.270, 82.840], ["M9", 396.270, 86.840],
  ["M9", 391.270, 74.840], ["M9", 391.270, 78.840], ["M9", 391.270, 82.840], ["M9", 391.270, 86.840],
  ["M9", 386.270, 74.840], ["M9", 386.270, 78.840], ["M9", 386.270, 82.840], ["M9", 386.270, 86.840],
  ["M9", 396.270, 174.840], ["M9", 396.270, 178.840], ["M9", 396.270, 182.840], ["M9", 396.270, 186.840],
  ["M9", 391.270, 174.840], ["M9", 391.270, 178.840], ["M9", 391.270, 182.840], ["M9", 391.270, 186.840],
  ["M9", 386.270, 174.840], ["M9", 386.270, 178.840], ["M9", 386.270, 182.840], ["M9", 386.270, 186.840],
  ["M9", 446.270, 24.840], ["M9", 446.270, 28.840], ["M9", 446.270, 32.840], ["M9", 446.270, 36.840],
  ["M9", 441.270, 24.840], ["M9", 441.270, 28.840], ["M9", 441.270, 32.840], ["M9", 441.270, 36.840],
  ["M9", 436.270, 24.840], ["M9", 436.270, 28.840], ["M9", 436.270, 32.840], ["M9", 436.270, 36.840],
  ["M9", 446.270, 124.840], ["M9", 446.270, 128.840], ["M9", 446.270, 132.840], ["M9", 446.270, 136.840],
  ["M9", 441.270, 124.840], ["M9", 441.270, 128.840], ["M9", 441.270, 132.840], ["M9", 441.270, 136.840],
  ["M9", 436.270, 124.840], ["M9", 436.270, 128.840], ["M9", 436.270, 132.840], ["M9", 436.270, 136.840],
  ["M9", 496.270, 74.840], ["M9", 496.270, 78.840], ["M9", 496.270, 82.840], ["M9", 496.270, 86.840],
  ["M9", 491.270, 74.840], ["M9", 491.270, 78.840], ["M9", 491.270, 82.840], ["M9", 491.270, 86.840],
  ["M9", 486.270, 74.840], ["M9", 486.270, 78.840], ["M9", 486.270, 82.840], ["M9", 486.270, 86.840],
  ["M9", 496.270, 174.840], ["M9", 496.270, 178.840], ["M9", 496.270, 182.840], ["M9", 496.270, 186.840],
  ["M9", 491.270, 174.840], ["M9", 491.270, 178.840], ["M9", 491.270, 182.840], ["M9", 491.270, 186.840],
  ["M9", 486.270, 174.840], ["M9", 486.270, 178.840], ["M9", 486.270, 182.840], ["M9", 486.270, 186.840],
  ["M9", 546.270, 24.840], ["M9", 546.270, 28.840], ["M9", 546.270, 32.840], ["M9", 546.270, 36.840],
  ["M9", 541.270, 24.840], ["M9", 541.270, 28.840], ["M9", 541.270, 32.840], ["M9", 541.270, 36.840],
  ["M9", 536.270, 24.840], ["M9", 536.270, 28.840], ["M9", 536.270, 32.840], ["M9", 536.270, 36.840],
  ["M9", 546.270, 124.840], ["M9", 546.270, 128.840], ["M9", 546.270, 132.840], ["M9", 546.270, 136.840],
  ["M9", 541.270, 124.840], ["M9", 541.270, 128.840], ["M9", 541.270, 132.840], ["M9", 541.270, 136.840],
  ["M9", 536.270, 124.840], ["M9", 536.270, 128.840], ["M9", 536.270, 132.840], ["M9", 536.270, 136.840],
  ["M9", 596.270, 74.840], ["M9", 596.270, 78.840], ["M9", 596.270, 82.840], ["M9", 596.270, 86.840],
  ["M9", 591.270, 74.840], ["M9", 591.270, 78.840], ["M9", 591.270, 82.840], ["M9", 591.270, 86.840],
  ["M9", 586.270, 74.840], ["M9", 586.270, 78.840], ["M9", 586.270, 82.840], ["M9", 586.270, 86.840],
  ["M9", 596.270, 174.840], ["M9", 596.270, 178.840], ["M9", 596.270, 182.840], ["M9", 596.270, 186.840],
  ["M9", 591.270, 174.840], ["M9", 591.270, 178.840], ["M9", 591.270, 182.840], ["M9", 591.270, 186.840],
  ["M9", 586.270, 174.840], ["M9", 586.270, 178.840], ["M9", 586.270, 182.840], ["M9", 586.270, 186.840]
]
sources.VSS = [
  ["M9", 48.770, 74.840], ["M9", 48.770, 78.840], ["M9", 48.770, 82.840], ["M9", 48.770, 86.840],
  ["M9", 43.770, 74.840], ["M9", 43.770, 78.840], ["M9", 43.770, 82.840], ["M9", 43.770, 86.840],
  ["M9", 38.770, 74.840], ["M9", 38.770, 78.840], ["M9", 38.770, 82.840], ["M9", 38.770, 86.840],
  ["M9", 48.770, 174.840], ["M9", 48.770, 178.840], ["M9", 48.770, 182.840], ["M9", 48.770, 186.840],
  ["M9", 43.770, 174.840], ["M9", 43.770, 178.840], ["M9", 43.770, 182.840], ["M9", 43.770, 186.840],
  ["M9", 38.770, 174.840], ["M9", 38.770, 178.840], ["M9", 38.770, 182.840], ["M9", 38.770, 186.840],
  ["M9", 98.770, 24.840], ["M9", 98.770, 28.840], ["M9", 98.770, 32.840], ["M9", 98.770, 36.840],
  ["M9", 93.770, 24.840], ["M9", 93.770, 28.840], ["M9", 93.770, 32.840], ["M9", 93.770, 36.840],
  ["M9", 88.770, 24.840], ["M9", 88.770, 28.840], ["M9", 88.770, 32.840], ["M9", 88.770, 36.840],
  ["M9", 98.770, 124.840], ["M9", 98.770, 128.840], ["M9", 98.770, 132.840], ["M9", 98.770, 136.840],
  ["M9", 93.770, 124.840], ["M9", 93.770, 128.840], ["M9", 93.770, 132.840], ["M9", 93.770, 136.840],
  ["M9", 88.770, 124.840], ["M9", 88.770, 128.840], ["M9", 88.770, 132.840], ["M9", 88.770, 136.840],
  ["M9", 148.770, 74.840], ["M9", 148.770, 78.840], ["M9", 148.770, 82.840], ["M9", 148.770, 86.840],
  ["M9", 143.770, 74.840], ["M9", 143.770, 78.840], ["M9", 143.770, 82.840], ["M9", 143.770, 86.840],
  ["M9", 138.770, 74.840], ["M9", 138.770, 78.840], ["M9", 138.770, 82.840], ["M9", 138.770, 86.840],
  ["M9", 148.770, 174.840], ["M9", 148.770, 178.840], ["M9", 148.770, 182.840], ["M9", 148.770, 186.840],
  ["M9", 143.770, 174.840], ["M9", 143.770, 178.840], ["M9", 143.770, 182.840], ["M9", 143.770, 186.840],
  ["M9", 138.770, 174.840], ["M9", 138.770, 178.840], ["M9", 138.770, 182.840], ["M9", 138.770, 186.840],
  ["M9", 198.770, 24.840], ["M9", 198.770, 28.840], ["M9", 198.770, 32.840], ["M9", 198.770, 36.840],
  ["M9", 193.770, 24.840], ["M9", 193.770, 28.840], ["M9", 193.770, 32.840], ["M9", 193.770, 36.840],
  ["M9", 188.770, 24.840], ["M9", 188.770, 28.840], ["M9", 188.770, 32.840], ["M9", 188.770, 36.840],
  ["M9", 198.770, 124.840], ["M9", 198.770, 128.840], ["M9", 198.770, 132.840], ["M9", 198.770, 136.840],
  ["M9", 193.770, 124.840], ["M9", 193.770, 128.840], ["M9", 193.770, 132.840], ["M9", 193.770, 136.840],
  ["M9", 188.770, 124.840], ["M9", 188.770, 128.840], ["M9", 188.770, 132.840], ["M9", 188.770, 136.840],
  ["M9", 248.770, 74.840], ["M9", 248.770, 78.840], ["M9", 248.770, 82.840], ["M9", 248.770, 86.840],
  ["M9", 243.770, 74.840], ["M9", 243.770, 78.840], ["M9", 243.770, 82.840], ["M9", 243.770, 86.840],
  ["M9", 238.770, 74.840], ["M9", 238.770, 78.840], ["M9", 238.770, 82.840], ["M9", 238.770, 86.840],
  ["M9", 248.770, 174.840], ["M9", 248.770, 178.840], ["M9", 248.770, 182.840], ["M9", 248.770, 186.840],
  ["M9", 243.770, 174.840], ["M9", 243.770, 178.840], ["M9", 243.770, 182.840], ["M9", 243.770, 186.840],
  ["M9", 238.770, 174.840], ["M9", 238.770, 178.840], ["M9", 238.770, 182.840], ["M9", 238.770, 186.840],
  ["M9", 298.770, 24.840], ["M9", 298.770, 28.840], ["M9", 298.770, 32.840], ["M9", 298.770, 36.840],
  ["M9", 293.770, 24.840], ["M9", 293.770, 28.840], ["M9", 293.770, 32.840], ["M9", 293.770, 36.840],
  ["M9", 288.770, 24.840], ["M9", 288.770, 28.840], ["M9", 288.770, 32.840], ["M9", 288.770, 36.840],
  ["M9", 298.770, 124.840], ["M9", 298.770, 128.840], ["M9", 298.770, 132.840], ["M9", 298.770, 136.840],
  ["M9", 293.770, 124.840], ["M9", 293.770, 128.840], ["M9", 293.770, 132.840], ["M9", 293.770, 136.840],
  ["M9", 288.770, 124.840], ["M9", 288.770, 128.840], ["M9", 288.770, 132.840], ["M9", 288.770, 136.840],
  ["M9", 348.770, 74.840], ["M9", 348.770, 78.840], ["M9", 348.770, 82.840], ["M9", 348.770, 86.840],
  ["M9", 343.770, 74.840], ["M9", 343.770, 78.840], ["M9", 343.770, 82.840], ["M9", 343.770, 86.840],
  ["M9", 338.770, 74.840], ["M9", 338.770, 78.840], ["M9", 338.770, 82.840], ["M9", 338.770, 86.840],
  ["M9", 348.770, 174.840], ["M9", 348.770, 178.840], ["M9", 348.770, 182.840], ["M9", 348.770, 186.840],
  ["M9", 343.770, 174.840], ["M9", 343.770, 178.840], ["M9", 343.770, 182.840], ["M9", 343.770, 186.840],
  ["M9", 338.770, 174.840], ["M9", 338.770, 178.840], ["M9", 338.770, 182.840], ["M9", 338.770, 186.840],
  ["M9", 398.770, 24.840], ["M9", 398.770, 28.840], ["M9", 398.770, 32.840], ["M9", 398.770, 36.840],
  ["M9", 393.770, 24.840], ["M9", 393.770, 28.840], ["M9", 393.770, 32.840], ["M9", 393.770, 36.840],
  ["M9", 388.770, 24.840], ["M9", 388.770, 28.840], ["M9", 388.770, 32.840], ["M9", 388.770, 36.840],
  ["M9", 398.770, 124.840], ["M9", 398.770, 128.840], ["M9", 398.770, 132.840], ["M9", 398.770, 136.840],
  ["M9", 393.770, 124.840], ["M9", 393.770, 128.840], ["M9", 393.770, 132.840], ["M9", 393.770, 136.840],
  ["M9", 388.770, 124.840], ["M9", 388.770, 128.840], ["M9", 388.770, 132.840], ["M9", 388.770, 136.840],
  ["M9", 448.770, 74.840], ["M9", 448.770, 78.840], ["M9", 448.770, 82.840], ["M9", 448.770, 86.840],
  ["M9", 443.770, 74.840], ["M9", 443.770, 78.840], ["M9", 443.770, 82.840], ["M9", 443.770, 86.840],
  ["M9", 438.770, 74.840], ["M9", 438.770, 78.840], ["M9", 438.770, 82.840], ["M9", 438.770, 86.840],
  ["M9", 448.770, 174.840], ["M9", 448.770, 178.840], ["M9", 448.770, 182.840], ["M9", 448.770, 186.840],
  ["M9", 443.770, 174.840], ["M9", 443.770, 178.840], ["M9", 443.770, 182.840], ["M9", 443.770, 186.840],
  ["M9", 438.770, 174.840], ["M9", 438.770, 178.840], ["M9", 438.770, 182.840], ["M9", 438.770, 186.840],
  ["M9", 498.770, 24.840], ["M9", 498.770, 28.840], ["M9", 498.770, 32.840], ["M9", 498.770, 36.840],
  ["M9", 493.770, 24.840], ["M9", 493.770, 28.840], ["M9", 493.770, 32.840], ["M9", 493.770, 36.840],
  ["M9", 488.770, 24.840], ["M9", 488.770, 28.840], ["M9", 488.770, 32.840], ["M9", 488.770, 36.840],
  ["M9", 498.770, 124.840], ["M9", 498.770, 128.840], ["M9", 498.770, 132.840], ["M9", 498.770, 136.840],
  ["M9", 493.770, 124.840], ["M9", 493.770, 128.840], ["M9", 493.770, 132.840], ["M9", 493.770, 136.840],
  ["M9", 488.770, 124.840], ["M9", 488.770, 128.840], ["M9", 488.770, 132.840], ["M9", 488.770, 136.840],
  ["M9", 548.770, 74.840], ["M9", 548.770, 78.840], ["M9", 548.770, 82.840], ["M9", 548.770, 86.840],
  ["M9", 543.770, 74.840], ["M9", 543.770, 78.840], ["M9", 543.770, 82.840], ["M9", 543.770, 86.840],
  ["M9", 538.770, 74.840], ["M9", 538.770, 78.840], ["M9", 538.770, 82.840], ["M9", 538.770, 86.840],
  ["M9", 548.770, 174.840], ["M9", 548.770, 178.840], ["M9", 548.770, 182.840], ["M9", 548.770, 186.840],
  ["M9", 543.770, 174.840], ["M9", 543.770, 178.840], ["M9", 543.770, 182.840], ["M9", 543.770, 186.840],
  ["M9", 538.770, 174.840], ["M9", 538.770, 178.840], ["M9", 538.770, 182.840], ["M9", 538.770, 186.840],
  ["M9", 598.770, 24.840], ["M9", 598.770, 28.840], ["M9", 598.770, 32.840], ["M9", 598.770, 36.840],
  ["M9", 593.770, 24.840], ["M9", 593.770, 28.840], ["M9", 593.770, 32.840], ["M9", 593.770, 36.840],
  ["M9", 588.770, 24.840], ["M9", 588.770, 28.840], ["M9", 588.770, 32.840], ["M9", 588.770, 36.840],
  ["M9", 598.770, 124.840], ["M9", 598.770, 128.840], ["M9", 598.770, 132.840], ["M9", 598.770, 136.840],
  ["M9", 593.770, 124.840], ["M9", 593.770, 128.840], ["M9", 593.770, 132.840], ["M9", 593.770, 136.840],
  ["M9", 588.770, 124.840], ["M9", 588.770, 128.840], ["M9", 588.770, 132.840], ["M9", 588.770, 136.840]
]
