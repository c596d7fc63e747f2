source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

# two rows of four, the upper row mirrored so that every port edge faces the spine
set plan [tile_plan]
foreach inst [tile_instances] origin [dict get $plan origins] {
  lassign $origin x y orientation
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# channels between tiles hold no cells
set block [ord::get_db_block]
set tiles [tile_instances]
foreach row {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    set west [[lindex $tiles [expr {$row + $column}]] getBBox]
    set east [[lindex $tiles [expr {$row + $column + 1}]] getBBox]
    odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  }
}

lassign [spine_bounds] low high
puts "spine from [microns $low] to [microns $high] um"
