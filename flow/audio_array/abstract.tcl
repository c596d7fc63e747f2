# one corner a session, from the final layout with its extracted wires
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# timing view from the SDC without driving cells, through the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/audio_array_$view_corner.lib

# The chip may route only on the M6 tracks that the top keeps over each tile's SRAM row: M1 to
# M7 are closed over the rest of the die, since the abstract would otherwise show only the top's
# own shapes and leave the tiles' insides open.
if {$view_corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  set master [[ord::get_db] findMaster audio_tile]
  set band_height ""
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M6"} {
      set band_height [$obstruction yMin]
    }
  }
  if {$band_height eq ""} {
    error "the tile abstract has no M6 blockage above its band"
  }

  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend lower [list [$box xMin] [$box xMax]]
      set lower_band [list [$box yMin] [expr {[$box yMin] + $band_height}]]
    } else {
      lappend upper [list [$box xMin] [$box xMax]]
      set upper_band [list [expr {[$box yMax] - $band_height}] [$box yMax]]
    }
  }
  if {[llength $lower] != 4 || [llength $upper] != 4} {
    error "expected four tiles in each row"
  }

  set m6 [$tech findLayer M6]
  lassign $lower_band lower_bottom lower_top
  lassign $upper_band upper_bottom upper_top
  odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] $lower_bottom
  odb::dbObstruction_create $block $m6 [$die xMin] $lower_top [$die xMax] $upper_bottom
  odb::dbObstruction_create $block $m6 [$die xMin] $upper_top [$die xMax] [$die yMax]
  foreach row [list $lower $upper] band [list $lower_band $upper_band] {
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $row] {
      if {[lindex $span 0] > $x} {
        odb::dbObstruction_create $block $m6 $x [lindex $band 0] [lindex $span 0] [lindex $band 1]
      }
      set x [lindex $span 1]
    }
    if {$x < [$die xMax]} {
      odb::dbObstruction_create $block $m6 $x [lindex $band 0] [$die xMax] [lindex $band 1]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }

  write_abstract_lef $::env(RESULTS_DIR)/audio_array.lef
}
