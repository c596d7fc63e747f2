source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

# every port at an end of the spine: the scan outputs at the east end, all others
# at the west end beside the central logic, clear of the tile corners
lassign [spine_bounds] low high
set clearance [expr {round(0.5 * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set span "[microns [expr {$low + $clearance}]]-[microns [expr {$high - $clearance}]]"

set west {}
set east {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match scan_out* $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}

set_io_pin_constraint -pin_names $west -region left:$span
set_io_pin_constraint -pin_names $east -region right:$span
puts "[llength $west] pins at the west end, [llength $east] at the east end, within $span um"
