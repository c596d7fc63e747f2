include = "signoff/audio_array.limits.toml"
design = "designs/audio_array.json"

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
