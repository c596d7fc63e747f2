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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 17 chains after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode", "s_axis_tlast"]
reason = "scan_mode is a static test control that no top logic needs; s_axis_tlast is accepted and ignored, as the interface states"

# the bump array: 24 VDD and 24 VSS bumps at a 50 um pitch, each entered at 12 points on the
# three M9 straps of its net under its 16 um pad, as flow/audio_array/bumps.tcl writes them
[power]
sources.VDD = [
  ["M9", 45.520, 24.840], ["M9", 45.520, 28.840], ["M9", 45.520, 32.840], ["M9", 45.520, 36.840],
  ["M9", 40.520, 24.840], ["M9", 40.520, 28.840], ["M9", 40.520, 32.840], ["M9", 40.520, 36.840],
  ["M9", 35.520, 24.840], ["M9", 35.520, 28.840], ["M9", 35.520, 32.840], ["M9", 35.520, 36.840],
  ["M9", 45.520, 124.840], ["M9", 45.520, 128.840], ["M9", 45.520, 132.840], ["M9", 45.520, 136.840],
  ["M9", 40.520, 124.840], ["M9", 40.520, 128.840], ["M9", 40.520, 132.840], ["M9", 40.520, 136.840],
  ["M9", 35.520, 124.840], ["M9", 35.520, 128.840], ["M9", 35.520, 132.840], ["M9", 35.520, 136.840],
  ["M9", 95.520, 74.840], ["M9", 95.520, 78.840], ["M9", 95.520, 82.840], ["M9", 95.520, 86.840],
  ["M9", 90.520, 74.840], ["M9", 90.520, 78.840], ["M9", 90.520, 82.840], ["M9", 90.520, 86.840],
  ["M9", 85.520, 74.840], ["M9", 85.520, 78.840], ["M9", 85.520, 82.840], ["M9", 85.520, 86.840],
  ["M9", 95.520, 174.840], ["M9", 95.520, 178.840], ["M9", 95.520, 182.840], ["M9", 95.520, 186.840],
  ["M9", 90.520, 174.840], ["M9", 90.520, 178.840], ["M9", 90.520, 182.840], ["M9", 90.520, 186.840],
  ["M9", 85.520, 174.840], ["M9", 85.520, 178.840], ["M9", 85.520, 182.840], ["M9", 85.520, 186.840],
  ["M9", 145.520, 24.840], ["M9", 145.520, 28.840], ["M9", 145.520, 32.840], ["M9", 145.520, 36.840],
  ["M9", 140.520, 24.840], ["M9", 140.520, 28.840], ["M9", 140.520, 32.840], ["M9", 140.520, 36.840],
  ["M9", 135.520, 24.840], ["M9", 135.520, 28.840], ["M9", 135.520, 32.840], ["M9", 135.520, 36.840],
  ["M9", 145.520, 124.840], ["M9", 145.520, 128.840], ["M9", 145.520, 132.840], ["M9", 145.520, 136.840],
  ["M9", 140.520, 124.840], ["M9", 140.520, 128.840], ["M9", 140.520, 132.840], ["M9", 140.520, 136.840],
  ["M9", 135.520, 124.840], ["M9", 135.520, 128.840], ["M9", 135.520, 132.840], ["M9", 135.520, 136.840],
  ["M9", 195.520, 74.840], ["M9", 195.520, 78.840], ["M9", 195.520, 82.840], ["M9", 195.520, 86.840],
  ["M9", 190.520, 74.840], ["M9", 190.520, 78.840], ["M9", 190.520, 82.840], ["M9", 190.520, 86.840],
  ["M9", 185.520, 74.840], ["M9", 185.520, 78.840], ["M9", 185.520, 82.840], ["M9", 185.520, 86.840],
  ["M9", 195.520, 174.840], ["M9", 195.520, 178.840], ["M9", 195.520, 182.840], ["M9", 195.520, 186.840],
  ["M9", 190.520, 174.840], ["M9", 190.520, 178.840], ["M9", 190.520, 182.840], ["M9", 190.520, 186.840],
  ["M9", 185.520, 174.840], ["M9", 185.520, 178.840], ["M9", 185.520, 182.840], ["M9", 185.520, 186.840],
  ["M9", 245.520, 24.840], ["M9", 245.520, 28.840], ["M9", 245.520, 32.840], ["M9", 245.520, 36.840],
  ["M9", 240.520, 24.840], ["M9", 240.520, 28.840], ["M9", 240.520, 32.840], ["M9", 240.520, 36.840],
  ["M9", 235.520, 24.840], ["M9", 235.520, 28.840], ["M9", 235.520, 32.840], ["M9", 235.520, 36.840],
  ["M9", 245.520, 124.840], ["M9", 245.520, 128.840], ["M9", 245.520, 132.840], ["M9", 245.520, 136.840],
  ["M9", 240.520, 124.840], ["M9", 240.520, 128.840], ["M9", 240.520, 132.840], ["M9", 240.520, 136.840],
  ["M9", 235.520, 124.840], ["M9", 235.520, 128.840], ["M9", 235.520, 132.840], ["M9", 235.520, 136.840],
  ["M9", 295.520, 74.840], ["M9", 295.520, 78.840], ["M9", 295.520, 82.840], ["M9", 295.520, 86.840],
  ["M9", 290.520, 74.840], ["M9", 290.520, 78.840], ["M9", 290.520, 82.840], ["M9", 290.520, 86.840],
  ["M9", 285.520, 74.840], ["M9", 285.520, 78.840], ["M9", 285.520, 82.840], ["M9", 285.520, 86.840],
  ["M9", 295.520, 174.840], ["M9", 295.520, 178.840], ["M9", 295.520, 182.840], ["M9", 295.520, 186.840],
  ["M9", 290.520, 174.840], ["M9", 290.520, 178.840], ["M9", 290.520, 182.840], ["M9", 290.520, 186.840],
  ["M9", 285.520, 174.840], ["M9", 285.520, 178.840], ["M9", 285.520, 182.840], ["M9", 285.520, 186.840],
  ["M9", 345.520, 24.840], ["M9", 345.520, 28.840], ["M9", 345.520, 32.840], ["M9", 345.520, 36.840],
  ["M9", 340.520, 24.840], ["M9", 340.520, 28.840], ["M9", 340.520, 32.840], ["M9", 340.520, 36.840],
  ["M9", 335.520, 24.840], ["M9", 335.520, 28.840], ["M9", 335.520, 32.840], ["M9", 335.520, 36.840],
  ["M9", 345.520, 124.840], ["M9", 345.520, 128.840], ["M9", 345.520, 132.840], ["M9", 345.520, 136.840],
  ["M9", 340.520, 124.840], ["M9", 340.520, 128.840], ["M9", 340.520, 132.840], ["M9", 340.520, 136.840],
  ["M9", 335.520, 124.840], ["M9", 335.520, 128.840], ["M9", 335.520, 132.840], ["M9", 335.520, 136.840],
  ["M9", 395.520, 74.840], ["M9", 395.520, 78.840], ["M9", 395.520, 82.840], ["M9", 395.520, 86.840],
  ["M9", 390.520, 74.840], ["M9", 390.520, 78.840], ["M9", 390.520, 82.840], ["M9", 390.520, 86.840],
  ["M9", 385.520, 74.840], ["M9", 385.520, 78.840], ["M9", 385.520, 82.840], ["M9", 385.520, 86.840],
  ["M9", 395.520, 174.840], ["M9", 395.520, 178.840], ["M9", 395.520, 182.840], ["M9", 395.520, 186.840],
  ["M9", 390.520, 174.840], ["M9", 390.520, 178.840], ["M9", 390.520, 182.840], ["M9", 390.520, 186.840],
  ["M9", 385.520, 174.840], ["M9", 385.520, 178.840], ["M9", 385.520, 182.840], ["M9", 385.520, 186.840],
  ["M9", 445.520, 24.840], ["M9", 445.520, 28.840], ["M9", 445.520, 32.840], ["M9", 445.520, 36.840],
  ["M9", 440.520, 24.840], ["M9", 440.520, 28.840], ["M9", 440.520, 32.840], ["M9", 440.520, 36.840],
  ["M9", 435.520, 24.840], ["M9", 435.520, 28.840], ["M9", 435.520, 32.840], ["M9", 435.520, 36.840],
  ["M9", 445.520, 124.840], ["M9", 445.520, 128.840], ["M9", 445.520, 132.840], ["M9", 445.520, 136.840],
  ["M9", 440.520, 124.840], ["M9", 440.520, 128.840], ["M9", 440.520, 132.840], ["M9", 440.520, 136.840],
  ["M9", 435.520, 124.840], ["M9", 435.520, 128.840], ["M9", 435.520, 132.840], ["M9", 435.520, 136.840],
  ["M9", 495.520, 74.840], ["M9", 495.520, 78.840], ["M9", 495.520, 82.840], ["M9", 495.520, 86.840],
  ["M9", 490.520, 74.840], ["M9", 490.520, 78.840], ["M9", 490.520, 82.840], ["M9", 490.520, 86.840],
  ["M9", 485.520, 74.840], ["M9", 485.520, 78.840], ["M9", 485.520, 82.840], ["M9", 485.520, 86.840],
  ["M9", 495.520, 174.840], ["M9", 495.520, 178.840], ["M9", 495.520, 182.840], ["M9", 495.520, 186.840],
  ["M9", 490.520, 174.840], ["M9", 490.520, 178.840], ["M9", 490.520, 182.840], ["M9", 490.520, 186.840],
  ["M9", 485.520, 174.840], ["M9", 485.520, 178.840], ["M9", 485.520, 182.840], ["M9", 485.520, 186.840],
  ["M9", 545.520, 24.840], ["M9", 545.520, 28.840], ["M9", 545.520, 32.840], ["M9", 545.520, 36.840],
  ["M9", 540.520, 24.840], ["M9", 540.520, 28.840], ["M9", 540.520, 32.840], ["M9", 540.520, 36.840],
  ["M9", 535.520, 24.840], ["M9", 535.520, 28.840], ["M9", 535.520, 32.840], ["M9", 535.520, 36.840],
  ["M9", 545.520, 124.840], ["M9", 545.520, 128.840], ["M9", 545.520, 132.840], ["M9", 545.520, 136.840],
  ["M9", 540.520, 124.840], ["M9", 540.520, 128.840], ["M9", 540.520, 132.840], ["M9", 540.520, 136.840],
  ["M9", 535.520, 124.840], ["M9", 535.520, 128.840], ["M9", 535.520, 132.840], ["M9", 535.520, 136.840],
  ["M9", 595.520, 74.840], ["M9", 595.520, 78.840], ["M9", 595.520, 82.840], ["M9", 595.520, 86.840],
  ["M9", 590.520, 74.840], ["M9", 590.520, 78.840], ["M9", 590.520, 82.840], ["M9", 590.520, 86.840],
  ["M9", 585.520, 74.840], ["M9", 585.520, 78.840], ["M9", 585.520, 82.840], ["M9", 585.520, 86.840],
  ["M9", 595.520, 174.840], ["M9", 595.520, 178.840], ["M9", 595.520, 182.840], ["M9", 595.520, 186.840],
  ["M9", 590.520, 174.840], ["M9", 590.520, 178.840], ["M9", 590.520, 182.840], ["M9", 590.520, 186.840],
  ["M9", 585.520, 174.840], ["M9", 585.520, 178.840], ["M9", 585.520, 182.840], ["M9", 585.520, 186.840],
]
sources.VSS = [
  ["M9", 48.020, 74.840], ["M9", 48.020, 78.840], ["M9", 48.020, 82.840], ["M9", 48.020, 86.840],
  ["M9", 43.020, 74.840], ["M9", 43.020, 78.840], ["M9", 43.020, 82.840], ["M9", 43.020, 86.840],
  ["M9", 38.020, 74.840], ["M9", 38.020, 78.840], ["M9", 38.020, 82.840], ["M9", 38.020, 86.840],
  ["M9", 48.020, 174.840], ["M9", 48.020, 178.840], ["M9", 48.020, 182.840], ["M9", 48.020, 186.840],
  ["M9", 43.020, 174.840], ["M9", 43.020, 178.840], ["M9", 43.020, 182.840], ["M9", 43.020, 186.840],
  ["M9", 38.020, 174.840], ["M9", 38.020, 178.840], ["M9", 38.020, 182.840], ["M9", 38.020, 186.840],
  ["M9", 98.020, 24.840], ["M9", 98.020, 28.840], ["M9", 98.020, 32.840], ["M9", 98.020, 36.840],
  ["M9", 93.020, 24.840], ["M9", 93.020, 28.840], ["M9", 93.020, 32.840], ["M9", 93.020, 36.840],
  ["M9", 88.020, 24.840], ["M9", 88.020, 28.840], ["M9", 88.020, 32.840], ["M9", 88.020, 36.840],
  ["M9", 98.020, 124.840], ["M9", 98.020, 128.840], ["M9", 98.020, 132.840], ["M9", 98.020, 136.840],
  ["M9", 93.020, 124.840], ["M9", 93.020, 128.840], ["M9", 93.020, 132.840], ["M9", 93.020, 136.840],
  ["M9", 88.020, 124.840], ["M9", 88.020, 128.840], ["M9", 88.020, 132.840], ["M9", 88.020, 136.840],
  ["M9", 148.020, 74.840], ["M9", 148.020, 78.840], ["M9", 148.020, 82.840], ["M9", 148.020, 86.840],
  ["M9", 143.020, 74.840], ["M9", 143.020, 78.840], ["M9", 143.020, 82.840], ["M9", 143.020, 86.840],
  ["M9", 138.020, 74.840], ["M9", 138.020, 78.840], ["M9", 138.020, 82.840], ["M9", 138.020, 86.840],
  ["M9", 148.020, 174.840], ["M9", 148.020, 178.840], ["M9", 148.020, 182.840], ["M9", 148.020, 186.840],
  ["M9", 143.020, 174.840], ["M9", 143.020, 178.840], ["M9", 143.020, 182.840], ["M9", 143.020, 186.840],
  ["M9", 138.020, 174.840], ["M9", 138.020, 178.840], ["M9", 138.020, 182.840], ["M9", 138.020, 186.840],
  ["M9", 198.020, 24.840], ["M9", 198.020, 28.840], ["M9", 198.020, 32.840], ["M9", 198.020, 36.840],
  ["M9", 193.020, 24.840], ["M9", 193.020, 28.840], ["M9", 193.020, 32.840], ["M9", 193.020, 36.840],
  ["M9", 188.020, 24.840], ["M9", 188.020, 28.840], ["M9", 188.020, 32.840], ["M9", 188.020, 36.840],
  ["M9", 198.020, 124.840], ["M9", 198.020, 128.840], ["M9", 198.020, 132.840], ["M9", 198.020, 136.840],
  ["M9", 193.020, 124.840], ["M9", 193.020, 128.840], ["M9", 193.020, 132.840], ["M9", 193.020, 136.840],
  ["M9", 188.020, 124.840], ["M9", 188.020, 128.840], ["M9", 188.020, 132.840], ["M9", 188.020, 136.840],
  ["M9", 248.020, 74.840], ["M9", 248.020, 78.840], ["M9", 248.020, 82.840], ["M9", 248.020, 86.840],
  ["M9", 243.020, 74.840], ["M9", 243.020, 78.840], ["M9", 243.020, 82.840], ["M9", 243.020, 86.840],
  ["M9", 238.020, 74.840], ["M9", 238.020, 78.840], ["M9", 238.020, 82.840], ["M9", 238.020, 86.840],
  ["M9", 248.020, 174.840], ["M9", 248.020, 178.840], ["M9", 248.020, 182.840], ["M9", 248.020, 186.840],
  ["M9", 243.020, 174.840], ["M9", 243.020, 178.840], ["M9", 243.020, 182.840], ["M9", 243.020, 186.840],
  ["M9", 238.020, 174.840], ["M9", 238.020, 178.840], ["M9", 238.020, 182.840], ["M9", 238.020, 186.840],
  ["M9", 298.020, 24.840], ["M9", 298.020, 28.840], ["M9", 298.020, 32.840], ["M9", 298.020, 36.840],
  ["M9", 293.020, 24.840], ["M9", 293.020, 28.840], ["M9", 293.020, 32.840], ["M9", 293.020, 36.840],
  ["M9", 288.020, 24.840], ["M9", 288.020, 28.840], ["M9", 288.020, 32.840], ["M9", 288.020, 36.840],
  ["M9", 298.020, 124.840], ["M9", 298.020, 128.840], ["M9", 298.020, 132.840], ["M9", 298.020, 136.840],
  ["M9", 293.020, 124.840], ["M9", 293.020, 128.840], ["M9", 293.020, 132.840], ["M9", 293.020, 136.840],
  ["M9", 288.020, 124.840], ["M9", 288.020, 128.840], ["M9", 288.020, 132.840], ["M9", 288.020, 136.840],
  ["M9", 348.020, 74.840], ["M9", 348.020, 78.840], ["M9", 348.020, 82.840], ["M9", 348.020, 86.840],
  ["M9", 343.020, 74.840], ["M9", 343.020, 78.840], ["M9", 343.020, 82.840], ["M9", 343.020, 86.840],
  ["M9", 338.020, 74.840], ["M9", 338.020, 78.840], ["M9", 338.020, 82.840], ["M9", 338.020, 86.840],
  ["M9", 348.020, 174.840], ["M9", 348.020, 178.840], ["M9", 348.020, 182.840], ["M9", 348.020, 186.840],
  ["M9", 343.020, 174.840], ["M9", 343.020, 178.840], ["M9", 343.020, 182.840], ["M9", 343.020, 186.840],
  ["M9", 338.020, 174.840], ["M9", 338.020, 178.840], ["M9", 338.020, 182.840], ["M9", 338.020, 186.840],
  ["M9", 398.020, 24.840], ["M9", 398.020, 28.840], ["M9", 398.020, 32.840], ["M9", 398.020, 36.840],
  ["M9", 393.020, 24.840], ["M9", 393.020, 28.840], ["M9", 393.020, 32.840], ["M9", 393.020, 36.840],
  ["M9", 388.020, 24.840], ["M9", 388.020, 28.840], ["M9", 388.020, 32.840], ["M9", 388.020, 36.840],
  ["M9", 398.020, 124.840], ["M9", 398.020, 128.840], ["M9", 398.020, 132.840], ["M9", 398.020, 136.840],
  ["M9", 393.020, 124.840], ["M9", 393.020, 128.840], ["M9", 393.020, 132.840], ["M9", 393.020, 136.840],
  ["M9", 388.020, 124.840], ["M9", 388.020, 128.840], ["M9", 388.020, 132.840], ["M9", 388.020, 136.840],
  ["M9", 448.020, 74.840], ["M9", 448.020, 78.840], ["M9", 448.020, 82.840], ["M9", 448.020, 86.840],
  ["M9", 443.020, 74.840], ["M9", 443.020, 78.840], ["M9", 443.020, 82.840], ["M9", 443.020, 86.840],
  ["M9", 438.020, 74.840], ["M9", 438.020, 78.840], ["M9", 438.020, 82.840], ["M9", 438.020, 86.840],
  ["M9", 448.020, 174.840], ["M9", 448.020, 178.840], ["M9", 448.020, 182.840], ["M9", 448.020, 186.840],
  ["M9", 443.020, 174.840], ["M9", 443.020, 178.840], ["M9", 443.020, 182.840], ["M9", 443.020, 186.840],
  ["M9", 438.020, 174.840], ["M9", 438.020, 178.840], ["M9", 438.020, 182.840], ["M9", 438.020, 186.840],
  ["M9", 498.020, 24.840], ["M9", 498.020, 28.840], ["M9", 498.020, 32.840], ["M9", 498.020, 36.840],
  ["M9", 493.020, 24.840], ["M9", 493.020, 28.840], ["M9", 493.020, 32.840], ["M9", 493.020, 36.840],
  ["M9", 488.020, 24.840], ["M9", 488.020, 28.840], ["M9", 488.020, 32.840], ["M9", 488.020, 36.840],
  ["M9", 498.020, 124.840], ["M9", 498.020, 128.840], ["M9", 498.020, 132.840], ["M9", 498.020, 136.840],
  ["M9", 493.020, 124.840], ["M9", 493.020, 128.840], ["M9", 493.020, 132.840], ["M9", 493.020, 136.840],
  ["M9", 488.020, 124.840], ["M9", 488.020, 128.840], ["M9", 488.020, 132.840], ["M9", 488.020, 136.840],
  ["M9", 548.020, 74.840], ["M9", 548.020, 78.840], ["M9", 548.020, 82.840], ["M9", 548.020, 86.840],
  ["M9", 543.020, 74.840], ["M9", 543.020, 78.840], ["M9", 543.020, 82.840], ["M9", 543.020, 86.840],
  ["M9", 538.020, 74.840], ["M9", 538.020, 78.840], ["M9", 538.020, 82.840], ["M9", 538.020, 86.840],
  ["M9", 548.020, 174.840], ["M9", 548.020, 178.840], ["M9", 548.020, 182.840], ["M9", 548.020, 186.840],
  ["M9", 543.020, 174.840], ["M9", 543.020, 178.840], ["M9", 543.020, 182.840], ["M9", 543.020, 186.840],
  ["M9", 538.020, 174.840], ["M9", 538.020, 178.840], ["M9", 538.020, 182.840], ["M9", 538.020, 186.840],
  ["M9", 598.020, 24.840], ["M9", 598.020, 28.840], ["M9", 598.020, 32.840], ["M9", 598.020, 36.840],
  ["M9", 593.020, 24.840], ["M9", 593.020, 28.840], ["M9", 593.020, 32.840], ["M9", 593.020, 36.840],
  ["M9", 588.020, 24.840], ["M9", 588.020, 28.840], ["M9", 588.020, 32.840], ["M9", 588.020, 36.840],
  ["M9", 598.020, 124.840], ["M9", 598.020, 128.840], ["M9", 598.020, 132.840], ["M9", 598.020, 136.840],
  ["M9", 593.020, 124.840], ["M9", 593.020, 128.840], ["M9", 593.020, 132.840], ["M9", 593.020, 136.840],
  ["M9", 588.020, 124.840], ["M9", 588.020, 128.840], ["M9", 588.020, 132.840], ["M9", 588.020, 136.840],
]
