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
  ["M9", 46.270, 26.730], ["M9", 46.270, 30.730], ["M9", 46.270, 34.730], ["M9", 46.270, 38.730],
  ["M9", 41.270, 26.730], ["M9", 41.270, 30.730], ["M9", 41.270, 34.730], ["M9", 41.270, 38.730],
  ["M9", 36.270, 26.730], ["M9", 36.270, 30.730], ["M9", 36.270, 34.730], ["M9", 36.270, 38.730],
  ["M9", 46.270, 126.730], ["M9", 46.270, 130.730], ["M9", 46.270, 134.730], ["M9", 46.270, 138.730],
  ["M9", 41.270, 126.730], ["M9", 41.270, 130.730], ["M9", 41.270, 134.730], ["M9", 41.270, 138.730],
  ["M9", 36.270, 126.730], ["M9", 36.270, 130.730], ["M9", 36.270, 134.730], ["M9", 36.270, 138.730],
  ["M9", 96.270, 76.730], ["M9", 96.270, 80.730], ["M9", 96.270, 84.730], ["M9", 96.270, 88.730],
  ["M9", 91.270, 76.730], ["M9", 91.270, 80.730], ["M9", 91.270, 84.730], ["M9", 91.270, 88.730],
  ["M9", 86.270, 76.730], ["M9", 86.270, 80.730], ["M9", 86.270, 84.730], ["M9", 86.270, 88.730],
  ["M9", 96.270, 176.730], ["M9", 96.270, 180.730], ["M9", 96.270, 184.730], ["M9", 96.270, 188.730],
  ["M9", 91.270, 176.730], ["M9", 91.270, 180.730], ["M9", 91.270, 184.730], ["M9", 91.270, 188.730],
  ["M9", 86.270, 176.730], ["M9", 86.270, 180.730], ["M9", 86.270, 184.730], ["M9", 86.270, 188.730],
  ["M9", 146.270, 26.730], ["M9", 146.270, 30.730], ["M9", 146.270, 34.730], ["M9", 146.270, 38.730],
  ["M9", 141.270, 26.730], ["M9", 141.270, 30.730], ["M9", 141.270, 34.730], ["M9", 141.270, 38.730],
  ["M9", 136.270, 26.730], ["M9", 136.270, 30.730], ["M9", 136.270, 34.730], ["M9", 136.270, 38.730],
  ["M9", 146.270, 126.730], ["M9", 146.270, 130.730], ["M9", 146.270, 134.730], ["M9", 146.270, 138.730],
  ["M9", 141.270, 126.730], ["M9", 141.270, 130.730], ["M9", 141.270, 134.730], ["M9", 141.270, 138.730],
  ["M9", 136.270, 126.730], ["M9", 136.270, 130.730], ["M9", 136.270, 134.730], ["M9", 136.270, 138.730],
  ["M9", 196.270, 76.730], ["M9", 196.270, 80.730], ["M9", 196.270, 84.730], ["M9", 196.270, 88.730],
  ["M9", 191.270, 76.730], ["M9", 191.270, 80.730], ["M9", 191.270, 84.730], ["M9", 191.270, 88.730],
  ["M9", 186.270, 76.730], ["M9", 186.270, 80.730], ["M9", 186.270, 84.730], ["M9", 186.270, 88.730],
  ["M9", 196.270, 176.730], ["M9", 196.270, 180.730], ["M9", 196.270, 184.730], ["M9", 196.270, 188.730],
  ["M9", 191.270, 176.730], ["M9", 191.270, 180.730], ["M9", 191.270, 184.730], ["M9", 191.270, 188.730],
  ["M9", 186.270, 176.730], ["M9", 186.270, 180.730], ["M9", 186.270, 184.730], ["M9", 186.270, 188.730],
  ["M9", 246.270, 26.730], ["M9", 246.270, 30.730], ["M9", 246.270, 34.730], ["M9", 246.270, 38.730],
  ["M9", 241.270, 26.730], ["M9", 241.270, 30.730], ["M9", 241.270, 34.730], ["M9", 241.270, 38.730],
  ["M9", 236.270, 26.730], ["M9", 236.270, 30.730], ["M9", 236.270, 34.730], ["M9", 236.270, 38.730],
  ["M9", 246.270, 126.730], ["M9", 246.270, 130.730], ["M9", 246.270, 134.730], ["M9", 246.270, 138.730],
  ["M9", 241.270, 126.730], ["M9", 241.270, 130.730], ["M9", 241.270, 134.730], ["M9", 241.270, 138.730],
  ["M9", 236.270, 126.730], ["M9", 236.270, 130.730], ["M9", 236.270, 134.730], ["M9", 236.270, 138.730],
  ["M9", 296.270, 76.730], ["M9", 296.270, 80.730], ["M9", 296.270, 84.730], ["M9", 296.270, 88.730],
  ["M9", 291.270, 76.730], ["M9", 291.270, 80.730], ["M9", 291.270, 84.730], ["M9", 291.270, 88.730],
  ["M9", 286.270, 76.730], ["M9", 286.270, 80.730], ["M9", 286.270, 84.730], ["M9", 286.270, 88.730],
  ["M9", 296.270, 176.730], ["M9", 296.270, 180.730], ["M9", 296.270, 184.730], ["M9", 296.270, 188.730],
  ["M9", 291.270, 176.730], ["M9", 291.270, 180.730], ["M9", 291.270, 184.730], ["M9", 291.270, 188.730],
  ["M9", 286.270, 176.730], ["M9", 286.270, 180.730], ["M9", 286.270, 184.730], ["M9", 286.270, 188.730],
  ["M9", 346.270, 26.730], ["M9", 346.270, 30.730], ["M9", 346.270, 34.730], ["M9", 346.270, 38.730],
  ["M9", 341.270, 26.730], ["M9", 341.270, 30.730], ["M9", 341.270, 34.730], ["M9", 341.270, 38.730],
  ["M9", 336.270, 26.730], ["M9", 336.270, 30.730], ["M9", 336.270, 34.730], ["M9", 336.270, 38.730],
  ["M9", 346.270, 126.730], ["M9", 346.270, 130.730], ["M9", 346.270, 134.730], ["M9", 346.270, 138.730],
  ["M9", 341.270, 126.730], ["M9", 341.270, 130.730], ["M9", 341.270, 134.730], ["M9", 341.270, 138.730],
  ["M9", 336.270, 126.730], ["M9", 336.270, 130.730], ["M9", 336.270, 134.730], ["M9", 336.270, 138.730],
  ["M9", 396.270, 76.730], ["M9", 396.270, 80.730], ["M9", 396.270, 84.730], ["M9", 396.270, 88.730],
  ["M9", 391.270, 76.730], ["M9", 391.270, 80.730], ["M9", 391.270, 84.730], ["M9", 391.270, 88.730],
  ["M9", 386.270, 76.730], ["M9", 386.270, 80.730], ["M9", 386.270, 84.730], ["M9", 386.270, 88.730],
  ["M9", 396.270, 176.730], ["M9", 396.270, 180.730], ["M9", 396.270, 184.730], ["M9", 396.270, 188.730],
  ["M9", 391.270, 176.730], ["M9", 391.270, 180.730], ["M9", 391.270, 184.730], ["M9", 391.270, 188.730],
  ["M9", 386.270, 176.730], ["M9", 386.270, 180.730], ["M9", 386.270, 184.730], ["M9", 386.270, 188.730],
  ["M9", 446.270, 26.730], ["M9", 446.270, 30.730], ["M9", 446.270, 34.730], ["M9", 446.270, 38.730],
  ["M9", 441.270, 26.730], ["M9", 441.270, 30.730], ["M9", 441.270, 34.730], ["M9", 441.270, 38.730],
  ["M9", 436.270, 26.730], ["M9", 436.270, 30.730], ["M9", 436.270, 34.730], ["M9", 436.270, 38.730],
  ["M9", 446.270, 126.730], ["M9", 446.270, 130.730], ["M9", 446.270, 134.730], ["M9", 446.270, 138.730],
  ["M9", 441.270, 126.730], ["M9", 441.270, 130.730], ["M9", 441.270, 134.730], ["M9", 441.270, 138.730],
  ["M9", 436.270, 126.730], ["M9", 436.270, 130.730], ["M9", 436.270, 134.730], ["M9", 436.270, 138.730],
  ["M9", 496.270, 76.730], ["M9", 496.270, 80.730], ["M9", 496.270, 84.730], ["M9", 496.270, 88.730],
  ["M9", 491.270, 76.730], ["M9", 491.270, 80.730], ["M9", 491.270, 84.730], ["M9", 491.270, 88.730],
  ["M9", 486.270, 76.730], ["M9", 486.270, 80.730], ["M9", 486.270, 84.730], ["M9", 486.270, 88.730],
  ["M9", 496.270, 176.730], ["M9", 496.270, 180.730], ["M9", 496.270, 184.730], ["M9", 496.270, 188.730],
  ["M9", 491.270, 176.730], ["M9", 491.270, 180.730], ["M9", 491.270, 184.730], ["M9", 491.270, 188.730],
  ["M9", 486.270, 176.730], ["M9", 486.270, 180.730], ["M9", 486.270, 184.730], ["M9", 486.270, 188.730],
  ["M9", 546.270, 26.730], ["M9", 546.270, 30.730], ["M9", 546.270, 34.730], ["M9", 546.270, 38.730],
  ["M9", 541.270, 26.730], ["M9", 541.270, 30.730], ["M9", 541.270, 34.730], ["M9", 541.270, 38.730],
  ["M9", 536.270, 26.730], ["M9", 536.270, 30.730], ["M9", 536.270, 34.730], ["M9", 536.270, 38.730],
  ["M9", 546.270, 126.730], ["M9", 546.270, 130.730], ["M9", 546.270, 134.730], ["M9", 546.270, 138.730],
  ["M9", 541.270, 126.730], ["M9", 541.270, 130.730], ["M9", 541.270, 134.730], ["M9", 541.270, 138.730],
  ["M9", 536.270, 126.730], ["M9", 536.270, 130.730], ["M9", 536.270, 134.730], ["M9", 536.270, 138.730],
  ["M9", 596.270, 76.730], ["M9", 596.270, 80.730], ["M9", 596.270, 84.730], ["M9", 596.270, 88.730],
  ["M9", 591.270, 76.730], ["M9", 591.270, 80.730], ["M9", 591.270, 84.730], ["M9", 591.270, 88.730],
  ["M9", 586.270, 76.730], ["M9", 586.270, 80.730], ["M9", 586.270, 84.730], ["M9", 586.270, 88.730],
  ["M9", 596.270, 176.730], ["M9", 596.270, 180.730], ["M9", 596.270, 184.730], ["M9", 596.270, 188.730],
  ["M9", 591.270, 176.730], ["M9", 591.270, 180.730], ["M9", 591.270, 184.730], ["M9", 591.270, 188.730],
  ["M9", 586.270, 176.730], ["M9", 586.270, 180.730], ["M9", 586.270, 184.730], ["M9", 586.270, 188.730]
]
sources.VSS = [
  ["M9", 48.770, 76.730], ["M9", 48.770, 80.730], ["M9", 48.770, 84.730], ["M9", 48.770, 88.730],
  ["M9", 43.770, 76.730], ["M9", 43.770, 80.730], ["M9", 43.770, 84.730], ["M9", 43.770, 88.730],
  ["M9", 38.770, 76.730], ["M9", 38.770, 80.730], ["M9", 38.770, 84.730], ["M9", 38.770, 88.730],
  ["M9", 48.770, 176.730], ["M9", 48.770, 180.730], ["M9", 48.770, 184.730], ["M9", 48.770, 188.730],
  ["M9", 43.770, 176.730], ["M9", 43.770, 180.730], ["M9", 43.770, 184.730], ["M9", 43.770, 188.730],
  ["M9", 38.770, 176.730], ["M9", 38.770, 180.730], ["M9", 38.770, 184.730], ["M9", 38.770, 188.730],
  ["M9", 98.770, 26.730], ["M9", 98.770, 30.730], ["M9", 98.770, 34.730], ["M9", 98.770, 38.730],
  ["M9", 93.770, 26.730], ["M9", 93.770, 30.730], ["M9", 93.770, 34.730], ["M9", 93.770, 38.730],
  ["M9", 88.770, 26.730], ["M9", 88.770, 30.730], ["M9", 88.770, 34.730], ["M9", 88.770, 38.730],
  ["M9", 98.770, 126.730], ["M9", 98.770, 130.730], ["M9", 98.770, 134.730], ["M9", 98.770, 138.730],
  ["M9", 93.770, 126.730], ["M9", 93.770, 130.730], ["M9", 93.770, 134.730], ["M9", 93.770, 138.730],
  ["M9", 88.770, 126.730], ["M9", 88.770, 130.730], ["M9", 88.770, 134.730], ["M9", 88.770, 138.730],
  ["M9", 148.770, 76.730], ["M9", 148.770, 80.730], ["M9", 148.770, 84.730], ["M9", 148.770, 88.730],
  ["M9", 143.770, 76.730], ["M9", 143.770, 80.730], ["M9", 143.770, 84.730], ["M9", 143.770, 88.730],
  ["M9", 138.770, 76.730], ["M9", 138.770, 80.730], ["M9", 138.770, 84.730], ["M9", 138.770, 88.730],
  ["M9", 148.770, 176.730], ["M9", 148.770, 180.730], ["M9", 148.770, 184.730], ["M9", 148.770, 188.730],
  ["M9", 143.770, 176.730], ["M9", 143.770, 180.730], ["M9", 143.770, 184.730], ["M9", 143.770, 188.730],
  ["M9", 138.770, 176.730], ["M9", 138.770, 180.730], ["M9", 138.770, 184.730], ["M9", 138.770, 188.730],
  ["M9", 198.770, 26.730], ["M9", 198.770, 30.730], ["M9", 198.770, 34.730], ["M9", 198.770, 38.730],
  ["M9", 193.770, 26.730], ["M9", 193.770, 30.730], ["M9", 193.770, 34.730], ["M9", 193.770, 38.730],
  ["M9", 188.770, 26.730], ["M9", 188.770, 30.730], ["M9", 188.770, 34.730], ["M9", 188.770, 38.730],
  ["M9", 198.770, 126.730], ["M9", 198.770, 130.730], ["M9", 198.770, 134.730], ["M9", 198.770, 138.730],
  ["M9", 193.770, 126.730], ["M9", 193.770, 130.730], ["M9", 193.770, 134.730], ["M9", 193.770, 138.730],
  ["M9", 188.770, 126.730], ["M9", 188.770, 130.730], ["M9", 188.770, 134.730], ["M9", 188.770, 138.730],
  ["M9", 248.770, 76.730], ["M9", 248.770, 80.730], ["M9", 248.770, 84.730], ["M9", 248.770, 88.730],
  ["M9", 243.770, 76.730], ["M9", 243.770, 80.730], ["M9", 243.770, 84.730], ["M9", 243.770, 88.730],
  ["M9", 238.770, 76.730], ["M9", 238.770, 80.730], ["M9", 238.770, 84.730], ["M9", 238.770, 88.730],
  ["M9", 248.770, 176.730], ["M9", 248.770, 180.730], ["M9", 248.770, 184.730], ["M9", 248.770, 188.730],
  ["M9", 243.770, 176.730], ["M9", 243.770, 180.730], ["M9", 243.770, 184.730], ["M9", 243.770, 188.730],
  ["M9", 238.770, 176.730], ["M9", 238.770, 180.730], ["M9", 238.770, 184.730], ["M9", 238.770, 188.730],
  ["M9", 298.770, 26.730], ["M9", 298.770, 30.730], ["M9", 298.770, 34.730], ["M9", 298.770, 38.730],
  ["M9", 293.770, 26.730], ["M9", 293.770, 30.730], ["M9", 293.770, 34.730], ["M9", 293.770, 38.730],
  ["M9", 288.770, 26.730], ["M9", 288.770, 30.730], ["M9", 288.770, 34.730], ["M9", 288.770, 38.730],
  ["M9", 298.770, 126.730], ["M9", 298.770, 130.730], ["M9", 298.770, 134.730], ["M9", 298.770, 138.730],
  ["M9", 293.770, 126.730], ["M9", 293.770, 130.730], ["M9", 293.770, 134.730], ["M9", 293.770, 138.730],
  ["M9", 288.770, 126.730], ["M9", 288.770, 130.730], ["M9", 288.770, 134.730], ["M9", 288.770, 138.730],
  ["M9", 348.770, 76.730], ["M9", 348.770, 80.730], ["M9", 348.770, 84.730], ["M9", 348.770, 88.730],
  ["M9", 343.770, 76.730], ["M9", 343.770, 80.730], ["M9", 343.770, 84.730], ["M9", 343.770, 88.730],
  ["M9", 338.770, 76.730], ["M9", 338.770, 80.730], ["M9", 338.770, 84.730], ["M9", 338.770, 88.730],
  ["M9", 348.770, 176.730], ["M9", 348.770, 180.730], ["M9", 348.770, 184.730], ["M9", 348.770, 188.730],
  ["M9", 343.770, 176.730], ["M9", 343.770, 180.730], ["M9", 343.770, 184.730], ["M9", 343.770, 188.730],
  ["M9", 338.770, 176.730], ["M9", 338.770, 180.730], ["M9", 338.770, 184.730], ["M9", 338.770, 188.730],
  ["M9", 398.770, 26.730], ["M9", 398.770, 30.730], ["M9", 398.770, 34.730], ["M9", 398.770, 38.730],
  ["M9", 393.770, 26.730], ["M9", 393.770, 30.730], ["M9", 393.770, 34.730], ["M9", 393.770, 38.730],
  ["M9", 388.770, 26.730], ["M9", 388.770, 30.730], ["M9", 388.770, 34.730], ["M9", 388.770, 38.730],
  ["M9", 398.770, 126.730], ["M9", 398.770, 130.730], ["M9", 398.770, 134.730], ["M9", 398.770, 138.730],
  ["M9", 393.770, 126.730], ["M9", 393.770, 130.730], ["M9", 393.770, 134.730], ["M9", 393.770, 138.730],
  ["M9", 388.770, 126.730], ["M9", 388.770, 130.730], ["M9", 388.770, 134.730], ["M9", 388.770, 138.730],
  ["M9", 448.770, 76.730], ["M9", 448.770, 80.730], ["M9", 448.770, 84.730], ["M9", 448.770, 88.730],
  ["M9", 443.770, 76.730], ["M9", 443.770, 80.730], ["M9", 443.770, 84.730], ["M9", 443.770, 88.730],
  ["M9", 438.770, 76.730], ["M9", 438.770, 80.730], ["M9", 438.770, 84.730], ["M9", 438.770, 88.730],
  ["M9", 448.770, 176.730], ["M9", 448.770, 180.730], ["M9", 448.770, 184.730], ["M9", 448.770, 188.730],
  ["M9", 443.770, 176.730], ["M9", 443.770, 180.730], ["M9", 443.770, 184.730], ["M9", 443.770, 188.730],
  ["M9", 438.770, 176.730], ["M9", 438.770, 180.730], ["M9", 438.770, 184.730], ["M9", 438.770, 188.730],
  ["M9", 498.770, 26.730], ["M9", 498.770, 30.730], ["M9", 498.770, 34.730], ["M9", 498.770, 38.730],
  ["M9", 493.770, 26.730], ["M9", 493.770, 30.730], ["M9", 493.770, 34.730], ["M9", 493.770, 38.730],
  ["M9", 488.770, 26.730], ["M9", 488.770, 30.730], ["M9", 488.770, 34.730], ["M9", 488.770, 38.730],
  ["M9", 498.770, 126.730], ["M9", 498.770, 130.730], ["M9", 498.770, 134.730], ["M9", 498.770, 138.730],
  ["M9", 493.770, 126.730], ["M9", 493.770, 130.730], ["M9", 493.770, 134.730], ["M9", 493.770, 138.730],
  ["M9", 488.770, 126.730], ["M9", 488.770, 130.730], ["M9", 488.770, 134.730], ["M9", 488.770, 138.730],
  ["M9", 548.770, 76.730], ["M9", 548.770, 80.730], ["M9", 548.770, 84.730], ["M9", 548.770, 88.730],
  ["M9", 543.770, 76.730], ["M9", 543.770, 80.730], ["M9", 543.770, 84.730], ["M9", 543.770, 88.730],
  ["M9", 538.770, 76.730], ["M9", 538.770, 80.730], ["M9", 538.770, 84.730], ["M9", 538.770, 88.730],
  ["M9", 548.770, 176.730], ["M9", 548.770, 180.730], ["M9", 548.770, 184.730], ["M9", 548.770, 188.730],
  ["M9", 543.770, 176.730], ["M9", 543.770, 180.730], ["M9", 543.770, 184.730], ["M9", 543.770, 188.730],
  ["M9", 538.770, 176.730], ["M9", 538.770, 180.730], ["M9", 538.770, 184.730], ["M9", 538.770, 188.730],
  ["M9", 598.770, 26.730], ["M9", 598.770, 30.730], ["M9", 598.770, 34.730], ["M9", 598.770, 38.730],
  ["M9", 593.770, 26.730], ["M9", 593.770, 30.730], ["M9", 593.770, 34.730], ["M9", 593.770, 38.730],
  ["M9", 588.770, 26.730], ["M9", 588.770, 30.730], ["M9", 588.770, 34.730], ["M9", 588.770, 38.730],
  ["M9", 598.770, 126.730], ["M9", 598.770, 130.730], ["M9", 598.770, 134.730], ["M9", 598.770, 138.730],
  ["M9", 593.770, 126.730], ["M9", 593.770, 130.730], ["M9", 593.770, 134.730], ["M9", 593.770, 138.730],
  ["M9", 588.770, 126.730], ["M9", 588.770, 130.730], ["M9", 588.770, 134.730], ["M9", 588.770, 138.730]
]
