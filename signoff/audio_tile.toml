include = "signoff/audio_tile.limits.toml"
design = "designs/audio_tile.json"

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
