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
  ["M9", 46.270, 29.700], ["M9", 46.270, 33.700], ["M9", 46.270, 37.700], ["M9", 46.270, 41.700],
  ["M9", 41.270, 29.700], ["M9", 41.270, 33.700], ["M9", 41.270, 37.700], ["M9", 41.270, 41.700],
  ["M9", 36.270, 29.700], ["M9", 36.270, 33.700], ["M9", 36.270, 37.700], ["M9", 36.270, 41.700],
  ["M9", 46.270, 129.700], ["M9", 46.270, 133.700], ["M9", 46.270, 137.700], ["M9", 46.270, 141.700],
  ["M9", 41.270, 129.700], ["M9", 41.270, 133.700], ["M9", 41.270, 137.700], ["M9", 41.270, 141.700],
  ["M9", 36.270, 129.700], ["M9", 36.270, 133.700], ["M9", 36.270, 137.700], ["M9", 36.270, 141.700],
  ["M9", 96.270, 79.700], ["M9", 96.270, 83.700], ["M9", 96.270, 87.700], ["M9", 96.270, 91.700],
  ["M9", 91.270, 79.700], ["M9", 91.270, 83.700], ["M9", 91.270, 87.700], ["M9", 91.270, 91.700],
  ["M9", 86.270, 79.700], ["M9", 86.270, 83.700], ["M9", 86.270, 87.700], ["M9", 86.270, 91.700],
  ["M9", 96.270, 179.700], ["M9", 96.270, 183.700], ["M9", 96.270, 187.700], ["M9", 96.270, 191.700],
  ["M9", 91.270, 179.700], ["M9", 91.270, 183.700], ["M9", 91.270, 187.700], ["M9", 91.270, 191.700],
  ["M9", 86.270, 179.700], ["M9", 86.270, 183.700], ["M9", 86.270, 187.700], ["M9", 86.270, 191.700],
  ["M9", 146.270, 29.700], ["M9", 146.270, 33.700], ["M9", 146.270, 37.700], ["M9", 146.270, 41.700],
  ["M9", 141.270, 29.700], ["M9", 141.270, 33.700], ["M9", 141.270, 37.700], ["M9", 141.270, 41.700],
  ["M9", 136.270, 29.700], ["M9", 136.270, 33.700], ["M9", 136.270, 37.700], ["M9", 136.270, 41.700],
  ["M9", 146.270, 129.700], ["M9", 146.270, 133.700], ["M9", 146.270, 137.700], ["M9", 146.270, 141.700],
  ["M9", 141.270, 129.700], ["M9", 141.270, 133.700], ["M9", 141.270, 137.700], ["M9", 141.270, 141.700],
  ["M9", 136.270, 129.700], ["M9", 136.270, 133.700], ["M9", 136.270, 137.700], ["M9", 136.270, 141.700],
  ["M9", 196.270, 79.700], ["M9", 196.270, 83.700], ["M9", 196.270, 87.700], ["M9", 196.270, 91.700],
  ["M9", 191.270, 79.700], ["M9", 191.270, 83.700], ["M9", 191.270, 87.700], ["M9", 191.270, 91.700],
  ["M9", 186.270, 79.700], ["M9", 186.270, 83.700], ["M9", 186.270, 87.700], ["M9", 186.270, 91.700],
  ["M9", 196.270, 179.700], ["M9", 196.270, 183.700], ["M9", 196.270, 187.700], ["M9", 196.270, 191.700],
  ["M9", 191.270, 179.700], ["M9", 191.270, 183.700], ["M9", 191.270, 187.700], ["M9", 191.270, 191.700],
  ["M9", 186.270, 179.700], ["M9", 186.270, 183.700], ["M9", 186.270, 187.700], ["M9", 186.270, 191.700],
  ["M9", 246.270, 29.700], ["M9", 246.270, 33.700], ["M9", 246.270, 37.700], ["M9", 246.270, 41.700],
  ["M9", 241.270, 29.700], ["M9", 241.270, 33.700], ["M9", 241.270, 37.700], ["M9", 241.270, 41.700],
  ["M9", 236.270, 29.700], ["M9", 236.270, 33.700], ["M9", 236.270, 37.700], ["M9", 236.270, 41.700],
  ["M9", 246.270, 129.700], ["M9", 246.270, 133.700], ["M9", 246.270, 137.700], ["M9", 246.270, 141.700],
  ["M9", 241.270, 129.700], ["M9", 241.270, 133.700], ["M9", 241.270, 137.700], ["M9", 241.270, 141.700],
  ["M9", 236.270, 129.700], ["M9", 236.270, 133.700], ["M9", 236.270, 137.700], ["M9", 236.270, 141.700],
  ["M9", 296.270, 79.700], ["M9", 296.270, 83.700], ["M9", 296.270, 87.700], ["M9", 296.270, 91.700],
  ["M9", 291.270, 79.700], ["M9", 291.270, 83.700], ["M9", 291.270, 87.700], ["M9", 291.270, 91.700],
  ["M9", 286.270, 79.700], ["M9", 286.270, 83.700], ["M9", 286.270, 87.700], ["M9", 286.270, 91.700],
  ["M9", 296.270, 179.700], ["M9", 296.270, 183.700], ["M9", 296.270, 187.700], ["M9", 296.270, 191.700],
  ["M9", 291.270, 179.700], ["M9", 291.270, 183.700], ["M9", 291.270, 187.700], ["M9", 291.270, 191.700],
  ["M9", 286.270, 179.700], ["M9", 286.270, 183.700], ["M9", 286.270, 187.700], ["M9", 286.270, 191.700],
  ["M9", 346.270, 29.700], ["M9", 346.270, 33.700], ["M9", 346.270, 37.700], ["M9", 346.270, 41.700],
  ["M9", 341.270, 29.700], ["M9", 341.270, 33.700], ["M9", 341.270, 37.700], ["M9", 341.270, 41.700],
  ["M9", 336.270, 29.700], ["M9", 336.270, 33.700], ["M9", 336.270, 37.700], ["M9", 336.270, 41.700],
  ["M9", 346.270, 129.700], ["M9", 346.270, 133.700], ["M9", 346.270, 137.700], ["M9", 346.270, 141.700],
  ["M9", 341.270, 129.700], ["M9", 341.270, 133.700], ["M9", 341.270, 137.700], ["M9", 341.270, 141.700],
  ["M9", 336.270, 129.700], ["M9", 336.270, 133.700], ["M9", 336.270, 137.700], ["M9", 336.270, 141.700],
  ["M9", 396.270, 79.700], ["M9", 396.270, 83.700], ["M9", 396.270, 87.700], ["M9", 396.270, 91.700],
  ["M9", 391.270, 79.700], ["M9", 391.270, 83.700], ["M9", 391.270, 87.700], ["M9", 391.270, 91.700],
  ["M9", 386.270, 79.700], ["M9", 386.270, 83.700], ["M9", 386.270, 87.700], ["M9", 386.270, 91.700],
  ["M9", 396.270, 179.700], ["M9", 396.270, 183.700], ["M9", 396.270, 187.700], ["M9", 396.270, 191.700],
  ["M9", 391.270, 179.700], ["M9", 391.270, 183.700], ["M9", 391.270, 187.700], ["M9", 391.270, 191.700],
  ["M9", 386.270, 179.700], ["M9", 386.270, 183.700], ["M9", 386.270, 187.700], ["M9", 386.270, 191.700],
  ["M9", 446.270, 29.700], ["M9", 446.270, 33.700], ["M9", 446.270, 37.700], ["M9", 446.270, 41.700],
  ["M9", 441.270, 29.700], ["M9", 441.270, 33.700], ["M9", 441.270, 37.700], ["M9", 441.270, 41.700],
  ["M9", 436.270, 29.700], ["M9", 436.270, 33.700], ["M9", 436.270, 37.700], ["M9", 436.270, 41.700],
  ["M9", 446.270, 129.700], ["M9", 446.270, 133.700], ["M9", 446.270, 137.700], ["M9", 446.270, 141.700],
  ["M9", 441.270, 129.700], ["M9", 441.270, 133.700], ["M9", 441.270, 137.700], ["M9", 441.270, 141.700],
  ["M9", 436.270, 129.700], ["M9", 436.270, 133.700], ["M9", 436.270, 137.700], ["M9", 436.270, 141.700],
  ["M9", 496.270, 79.700], ["M9", 496.270, 83.700], ["M9", 496.270, 87.700], ["M9", 496.270, 91.700],
  ["M9", 491.270, 79.700], ["M9", 491.270, 83.700], ["M9", 491.270, 87.700], ["M9", 491.270, 91.700],
  ["M9", 486.270, 79.700], ["M9", 486.270, 83.700], ["M9", 486.270, 87.700], ["M9", 486.270, 91.700],
  ["M9", 496.270, 179.700], ["M9", 496.270, 183.700], ["M9", 496.270, 187.700], ["M9", 496.270, 191.700],
  ["M9", 491.270, 179.700], ["M9", 491.270, 183.700], ["M9", 491.270, 187.700], ["M9", 491.270, 191.700],
  ["M9", 486.270, 179.700], ["M9", 486.270, 183.700], ["M9", 486.270, 187.700], ["M9", 486.270, 191.700],
  ["M9", 546.270, 29.700], ["M9", 546.270, 33.700], ["M9", 546.270, 37.700], ["M9", 546.270, 41.700],
  ["M9", 541.270, 29.700], ["M9", 541.270, 33.700], ["M9", 541.270, 37.700], ["M9", 541.270, 41.700],
  ["M9", 536.270, 29.700], ["M9", 536.270, 33.700], ["M9", 536.270, 37.700], ["M9", 536.270, 41.700],
  ["M9", 546.270, 129.700], ["M9", 546.270, 133.700], ["M9", 546.270, 137.700], ["M9", 546.270, 141.700],
  ["M9", 541.270, 129.700], ["M9", 541.270, 133.700], ["M9", 541.270, 137.700], ["M9", 541.270, 141.700],
  ["M9", 536.270, 129.700], ["M9", 536.270, 133.700], ["M9", 536.270, 137.700], ["M9", 536.270, 141.700],
  ["M9", 596.270, 79.700], ["M9", 596.270, 83.700], ["M9", 596.270, 87.700], ["M9", 596.270, 91.700],
  ["M9", 591.270, 79.700], ["M9", 591.270, 83.700], ["M9", 591.270, 87.700], ["M9", 591.270, 91.700],
  ["M9", 586.270, 79.700], ["M9", 586.270, 83.700], ["M9", 586.270, 87.700], ["M9", 586.270, 91.700],
  ["M9", 596.270, 179.700], ["M9", 596.270, 183.700], ["M9", 596.270, 187.700], ["M9", 596.270, 191.700],
  ["M9", 591.270, 179.700], ["M9", 591.270, 183.700], ["M9", 591.270, 187.700], ["M9", 591.270, 191.700],
  ["M9", 586.270, 179.700], ["M9", 586.270, 183.700], ["M9", 586.270, 187.700], ["M9", 586.270, 191.700],
]
sources.VSS = [
  ["M9", 48.770, 79.700], ["M9", 48.770, 83.700], ["M9", 48.770, 87.700], ["M9", 48.770, 91.700],
  ["M9", 43.770, 79.700], ["M9", 43.770, 83.700], ["M9", 43.770, 87.700], ["M9", 43.770, 91.700],
  ["M9", 38.770, 79.700], ["M9", 38.770, 83.700], ["M9", 38.770, 87.700], ["M9", 38.770, 91.700],
  ["M9", 48.770, 179.700], ["M9", 48.770, 183.700], ["M9", 48.770, 187.700], ["M9", 48.770, 191.700],
  ["M9", 43.770, 179.700], ["M9", 43.770, 183.700], ["M9", 43.770, 187.700], ["M9", 43.770, 191.700],
  ["M9", 38.770, 179.700], ["M9", 38.770, 183.700], ["M9", 38.770, 187.700], ["M9", 38.770, 191.700],
  ["M9", 98.770, 29.700], ["M9", 98.770, 33.700], ["M9", 98.770, 37.700], ["M9", 98.770, 41.700],
  ["M9", 93.770, 29.700], ["M9", 93.770, 33.700], ["M9", 93.770, 37.700], ["M9", 93.770, 41.700],
  ["M9", 88.770, 29.700], ["M9", 88.770, 33.700], ["M9", 88.770, 37.700], ["M9", 88.770, 41.700],
  ["M9", 98.770, 129.700], ["M9", 98.770, 133.700], ["M9", 98.770, 137.700], ["M9", 98.770, 141.700],
  ["M9", 93.770, 129.700], ["M9", 93.770, 133.700], ["M9", 93.770, 137.700], ["M9", 93.770, 141.700],
  ["M9", 88.770, 129.700], ["M9", 88.770, 133.700], ["M9", 88.770, 137.700], ["M9", 88.770, 141.700],
  ["M9", 148.770, 79.700], ["M9", 148.770, 83.700], ["M9", 148.770, 87.700], ["M9", 148.770, 91.700],
  ["M9", 143.770, 79.700], ["M9", 143.770, 83.700], ["M9", 143.770, 87.700], ["M9", 143.770, 91.700],
  ["M9", 138.770, 79.700], ["M9", 138.770, 83.700], ["M9", 138.770, 87.700], ["M9", 138.770, 91.700],
  ["M9", 148.770, 179.700], ["M9", 148.770, 183.700], ["M9", 148.770, 187.700], ["M9", 148.770, 191.700],
  ["M9", 143.770, 179.700], ["M9", 143.770, 183.700], ["M9", 143.770, 187.700], ["M9", 143.770, 191.700],
  ["M9", 138.770, 179.700], ["M9", 138.770, 183.700], ["M9", 138.770, 187.700], ["M9", 138.770, 191.700],
  ["M9", 198.770, 29.700], ["M9", 198.770, 33.700], ["M9", 198.770, 37.700], ["M9", 198.770, 41.700],
  ["M9", 193.770, 29.700], ["M9", 193.770, 33.700], ["M9", 193.770, 37.700], ["M9", 193.770, 41.700],
  ["M9", 188.770, 29.700], ["M9", 188.770, 33.700], ["M9", 188.770, 37.700], ["M9", 188.770, 41.700],
  ["M9", 198.770, 129.700], ["M9", 198.770, 133.700], ["M9", 198.770, 137.700], ["M9", 198.770, 141.700],
  ["M9", 193.770, 129.700], ["M9", 193.770, 133.700], ["M9", 193.770, 137.700], ["M9", 193.770, 141.700],
  ["M9", 188.770, 129.700], ["M9", 188.770, 133.700], ["M9", 188.770, 137.700], ["M9", 188.770, 141.700],
  ["M9", 248.770, 79.700], ["M9", 248.770, 83.700], ["M9", 248.770, 87.700], ["M9", 248.770, 91.700],
  ["M9", 243.770, 79.700], ["M9", 243.770, 83.700], ["M9", 243.770, 87.700], ["M9", 243.770, 91.700],
  ["M9", 238.770, 79.700], ["M9", 238.770, 83.700], ["M9", 238.770, 87.700], ["M9", 238.770, 91.700],
  ["M9", 248.770, 179.700], ["M9", 248.770, 183.700], ["M9", 248.770, 187.700], ["M9", 248.770, 191.700],
  ["M9", 243.770, 179.700], ["M9", 243.770, 183.700], ["M9", 243.770, 187.700], ["M9", 243.770, 191.700],
  ["M9", 238.770, 179.700], ["M9", 238.770, 183.700], ["M9", 238.770, 187.700], ["M9", 238.770, 191.700],
  ["M9", 298.770, 29.700], ["M9", 298.770, 33.700], ["M9", 298.770, 37.700], ["M9", 298.770, 41.700],
  ["M9", 293.770, 29.700], ["M9", 293.770, 33.700], ["M9", 293.770, 37.700], ["M9", 293.770, 41.700],
  ["M9", 288.770, 29.700], ["M9", 288.770, 33.700], ["M9", 288.770, 37.700], ["M9", 288.770, 41.700],
  ["M9", 298.770, 129.700], ["M9", 298.770, 133.700], ["M9", 298.770, 137.700], ["M9", 298.770, 141.700],
  ["M9", 293.770, 129.700], ["M9", 293.770, 133.700], ["M9", 293.770, 137.700], ["M9", 293.770, 141.700],
  ["M9", 288.770, 129.700], ["M9", 288.770, 133.700], ["M9", 288.770, 137.700], ["M9", 288.770, 141.700],
  ["M9", 348.770, 79.700], ["M9", 348.770, 83.700], ["M9", 348.770, 87.700], ["M9", 348.770, 91.700],
  ["M9", 343.770, 79.700], ["M9", 343.770, 83.700], ["M9", 343.770, 87.700], ["M9", 343.770, 91.700],
  ["M9", 338.770, 79.700], ["M9", 338.770, 83.700], ["M9", 338.770, 87.700], ["M9", 338.770, 91.700],
  ["M9", 348.770, 179.700], ["M9", 348.770, 183.700], ["M9", 348.770, 187.700], ["M9", 348.770, 191.700],
  ["M9", 343.770, 179.700], ["M9", 343.770, 183.700], ["M9", 343.770, 187.700], ["M9", 343.770, 191.700],
  ["M9", 338.770, 179.700], ["M9", 338.770, 183.700], ["M9", 338.770, 187.700], ["M9", 338.770, 191.700],
  ["M9", 398.770, 29.700], ["M9", 398.770, 33.700], ["M9", 398.770, 37.700], ["M9", 398.770, 41.700],
  ["M9", 393.770, 29.700], ["M9", 393.770, 33.700], ["M9", 393.770, 37.700], ["M9", 393.770, 41.700],
  ["M9", 388.770, 29.700], ["M9", 388.770, 33.700], ["M9", 388.770, 37.700], ["M9", 388.770, 41.700],
  ["M9", 398.770, 129.700], ["M9", 398.770, 133.700], ["M9", 398.770, 137.700], ["M9", 398.770, 141.700],
  ["M9", 393.770, 129.700], ["M9", 393.770, 133.700], ["M9", 393.770, 137.700], ["M9", 393.770, 141.700],
  ["M9", 388.770, 129.700], ["M9", 388.770, 133.700], ["M9", 388.770, 137.700], ["M9", 388.770, 141.700],
  ["M9", 448.770, 79.700], ["M9", 448.770, 83.700], ["M9", 448.770, 87.700], ["M9", 448.770, 91.700],
  ["M9", 443.770, 79.700], ["M9", 443.770, 83.700], ["M9", 443.770, 87.700], ["M9", 443.770, 91.700],
  ["M9", 438.770, 79.700], ["M9", 438.770, 83.700], ["M9", 438.770, 87.700], ["M9", 438.770, 91.700],
  ["M9", 448.770, 179.700], ["M9", 448.770, 183.700], ["M9", 448.770, 187.700], ["M9", 448.770, 191.700],
  ["M9", 443.770, 179.700], ["M9", 443.770, 183.700], ["M9", 443.770, 187.700], ["M9", 443.770, 191.700],
  ["M9", 438.770, 179.700], ["M9", 438.770, 183.700], ["M9", 438.770, 187.700], ["M9", 438.770, 191.700],
  ["M9", 498.770, 29.700], ["M9", 498.770, 33.700], ["M9", 498.770, 37.700], ["M9", 498.770, 41.700],
  ["M9", 493.770, 29.700], ["M9", 493.770, 33.700], ["M9", 493.770, 37.700], ["M9", 493.770, 41.700],
  ["M9", 488.770, 29.700], ["M9", 488.770, 33.700], ["M9", 488.770, 37.700], ["M9", 488.770, 41.700],
  ["M9", 498.770, 129.700], ["M9", 498.770, 133.700], ["M9", 498.770, 137.700], ["M9", 498.770, 141.700],
  ["M9", 493.770, 129.700], ["M9", 493.770, 133.700], ["M9", 493.770, 137.700], ["M9", 493.770, 141.700],
  ["M9", 488.770, 129.700], ["M9", 488.770, 133.700], ["M9", 488.770, 137.700], ["M9", 488.770, 141.700],
  ["M9", 548.770, 79.700], ["M9", 548.770, 83.700], ["M9", 548.770, 87.700], ["M9", 548.770, 91.700],
  ["M9", 543.770, 79.700], ["M9", 543.770, 83.700], ["M9", 543.770, 87.700], ["M9", 543.770, 91.700],
  ["M9", 538.770, 79.700], ["M9", 538.770, 83.700], ["M9", 538.770, 87.700], ["M9", 538.770, 91.700],
  ["M9", 548.770, 179.700], ["M9", 548.770, 183.700], ["M9", 548.770, 187.700], ["M9", 548.770, 191.700],
  ["M9", 543.770, 179.700], ["M9", 543.770, 183.700], ["M9", 543.770, 187.700], ["M9", 543.770, 191.700],
  ["M9", 538.770, 179.700], ["M9", 538.770, 183.700], ["M9", 538.770, 187.700], ["M9", 538.770, 191.700],
  ["M9", 598.770, 29.700], ["M9", 598.770, 33.700], ["M9", 598.770, 37.700], ["M9", 598.770, 41.700],
  ["M9", 593.770, 29.700], ["M9", 593.770, 33.700], ["M9", 593.770, 37.700], ["M9", 593.770, 41.700],
  ["M9", 588.770, 29.700], ["M9", 588.770, 33.700], ["M9", 588.770, 37.700], ["M9", 588.770, 41.700],
  ["M9", 598.770, 129.700], ["M9", 598.770, 133.700], ["M9", 598.770, 137.700], ["M9", 598.770, 141.700],
  ["M9", 593.770, 129.700], ["M9", 593.770, 133.700], ["M9", 593.770, 137.700], ["M9", 593.770, 141.700],
  ["M9", 588.770, 129.700], ["M9", 588.770, 133.700], ["M9", 588.770, 137.700], ["M9", 588.770, 141.700],
]
