source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [spine_bounds] spine_low spine_high

# rails and local straps in the spine
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5

# two pairs of M6 straps along the spine, so that the M6 tracks over the tiles stay free
set spine_offset [microns [expr {$spine_low - [$core yMin]}]]
set spine_height [expr {[microns $spine_high] - [microns $spine_low]}]
set m6_pitch [expr {floor($spine_height / 2 * 1000) / 1000}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288 - 0.004}] \
  -pitch $m6_pitch -offset [expr {$spine_offset + $spine_height / 8}] -number_of_straps 2

# M7 over tiles and spine, a pair every 5.4 um: the tiles draw their current through the
# crossings with their M6 pins, and at a 10.8 um pitch these set most of the top's drop
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# M8 and M9 mesh from the bumps, ten pairs of straps to a bump pitch, so that every
# 16 um pad covers straps of both nets. They carry no signals and fill three fifths of
# each layer, at the 1 um spacing that wires of the die's length need. Each bump centre
# lies midway between a VDD and a VSS strap, so that every pad covers three straps of its
# own net; the offset counts from the core edge to the first strap's centre.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch $::env(BUMP_PITCH_UM)
set strap_pitch [expr {$bump_pitch / 10.0}]
set strap_width 1.5
foreach layer {M8 M9} die_size [list [$die dy] [$die dx]] core_start [list [$core yMin] [$core xMin]] {
  set pitch [expr {round($bump_pitch * $dbu)}]
  set first_bump [expr {($die_size % $pitch) / 2 + $pitch / 2}]
  set first_center [expr {$first_bump + round($strap_pitch / 4 * $dbu) - $core_start}]
  set offset [expr {fmod($first_center / double($dbu), $strap_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset $offset -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6 at a wider cut pitch, because the default arrays break the
# cut spacing of V6 and the wire rules on M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles joined from the M7 straps to their M6 supply pins
define_pdn_grid -name tiles -macro -cells audio_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
