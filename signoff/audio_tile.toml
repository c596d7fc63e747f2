include = "signoff/audio_tile.limits.toml"
design = "designs/audio_tile.json"

[files]
synth = "build/audio_tile/synth/audio_tile.v"
def = "build/audio_tile/results/asap7/audio_tile/base/6_final.def"
gds = "build/audio_tile/results/asap7/audio_tile/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/audio_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/audio_tile/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/audio_tile/bist.sdc"]

# tile port budgets: 60% of the period outside the tile in each direction
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan is stitched after placement; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into two chains after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "static test control kept on the port list for the chip's test access; no logic of the tile needs it, since every gate's test enable is scan_en"

[[crossing]]
scheme = "static"
from = ["shift_west_end", "shift_east_end"]
reason = "row-end straps, tied to constants at the top level"
