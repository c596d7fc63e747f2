source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

set plan [tile_plan]
set ::env(DIE_AREA) [lmap value [dict get $plan die] { microns $value }]
set ::env(CORE_AREA) [lmap value [dict get $plan core] { microns $value }]

puts "tile [microns [dict get $plan width]] x [microns [dict get $plan height]] um,\
  channel [microns [dict get $plan channel]] um, spine [microns [dict get $plan spine]] um"
puts "die $::env(DIE_AREA), core $::env(CORE_AREA)"
