source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

# Guides of the band nets that bands.tcl kept out of global routing: from each pin up to M7,
# on M7 over the tile beside it down to the M6 band over its SRAM row, along the band and
# up again. The detailed router takes them with the global router's guides of all
# other nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(BAND_REACH_UM) * $dbu)}]
set escape [expr {round($::env(BAND_ESCAPE_UM) * $dbu)}]
set edge [expr {round(0.6 * $dbu)}]
set row_height [expr {round(0.57 * $dbu)}]
set row_load $::env(BAND_ROW_NETS)
lassign [spine_bounds] spine_low spine_high
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# the band over the SRAM rows, clear of the tile's logic strip and of its edge
set lower_box [[lindex [tile_instances] 0] getBBox]
set upper_box [[lindex [tile_instances] 4] getBBox]
set band_depth [expr {round($::env(BAND_DEPTH_UM) * $dbu)}]
set edge_margin [expr {round(3.0 * $dbu)}]
set bands [dict create \
  lower [list [expr {[$lower_box yMin] + $edge_margin}] [expr {[$lower_box yMin] + $band_depth}]] \
  upper [list [expr {[$upper_box yMax] - $band_depth}] [expr {[$upper_box yMax] - $edge_margin}]]]

# a guide box on the global router's grid, inside the die; flow hooks run inside a proc,
# so the grid is passed in globals
set ::band_step $row_height
set ::band_die [$block getDieArea]
proc guide {x0 y0 x1 y1 layer} {
  set step $::band_step
  set x0 [expr {max(0, ($x0 / $step) * $step)}]
  set y0 [expr {max(0, ($y0 / $step) * $step)}]
  set x1 [expr {min(([$::band_die xMax] / $step) * $step, (($x1 + $step - 1) / $step) * $step)}]
  set y1 [expr {min(([$::band_die yMax] / $step) * $step, (($y1 + $step - 1) / $step) * $step)}]
  return "$x0 $y0 $x1 $y1 $layer"
}

set band_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    $net clearSpecial
    lappend band_nets $net
  }
}

# the heights in each band that the tile leaves free on M6, clear of its supply straps
set tile_master [[lindex [tile_instances] 0] getMaster]
set taken {}
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        lappend taken [list [$shape yMin] [$shape yMax]]
      }
    }
  }
}
foreach shape [$tile_master getObstructions] {
  if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M6" && [$shape dx] > [$tile_master getWidth] / 2} {
    lappend taken [list [$shape yMin] [$shape yMax]]
  }
}
set clearance [expr {round(0.2 * $dbu)}]

proc is_free {low high taken} {
  foreach range $taken {
    if {[lindex $range 0] < $high && [lindex $range 1] > $low} {
      return 0
    }
  }
  return 1
}

# each net takes the band on the side of its pins, or the less used one, and the row
# with the fewest nets along its span
set rows {}
dict for {side range} $bands {
  lassign $range low high
  for {set y [expr {(($low + $row_height - 1) / $row_height) * $row_height}]} {$y + $row_height <= $high} {incr y $row_height} {
    if {$side eq "lower"} {
      set local_low [expr {$y - [$lower_box yMin] - $clearance}]
      set local_high [expr {$y + $row_height - [$lower_box yMin] + $clearance}]
    } else {
      set local_low [expr {[$upper_box yMax] - $y - $row_height - $clearance}]
      set local_high [expr {[$upper_box yMax] - $y + $clearance}]
    }
    if {[is_free $local_low $local_high $taken]} {
      dict lappend rows $side [list $y {}]
    }
  }
}
set used {lower 0 upper 0}
set routes {}
foreach net [lsort -command {apply {{a b} { expr {[[$b getTermBBox] dx] - [[$a getTermBBox] dx]} }}} $band_nets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set ys [lmap pin $pins { lindex $pin 1 }]
  set lows [llength [lmap y $ys { if {$y < $spine_low + ($spine_high - $spine_low) / 4} { set y } else { continue } }]]
  set highs [llength [lmap y $ys { if {$y > $spine_high - ($spine_high - $spine_low) / 4} { set y } else { continue } }]]
  if {$lows > $highs} {
    set side lower
  } elseif {$highs > $lows} {
    set side upper
  } else {
    set side [expr {[dict get $used lower] <= [dict get $used upper] ? "lower" : "upper"}]
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]

  set best ""
  set best_load 0
  set index 0
  foreach row [dict get $rows $side] {
    lassign $row y spans
    set load 0
    foreach span $spans {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        incr load
      }
    }
    if {$best eq "" || $load < $best_load} {
      set best $index
      set best_load $load
    }
    incr index
  }
  if {$best_load >= $row_load} {
    utl::warn FLW 921 "band row over $row_load nets for [$net getName]"
  }
  set row [lindex [dict get $rows $side] $best]
  lset row 1 [concat [lindex $row 1] [list [list $x0 $x1]]]
  dict set rows $side [lreplace [dict get $rows $side] $best $best $row]
  dict incr used $side [expr {$x1 - $x0}]
  lappend routes [list $net $side [lindex $row 0] $pins $x0 $x1]
}

# guides in the global router's grid: a box of M1 to M7 at each pin, M7 from the pin to
# the band, M6 along it
write_guides $::env(RESULTS_DIR)/route_spine.guide
set file [open $::env(RESULTS_DIR)/route_bands.guide w]
foreach route $routes {
  lassign $route net side y pins x0 x1
  puts $file [$net getName]
  puts $file "("
  foreach pin $pins {
    lassign $pin x pin_y iterm
    set pin_low [expr {max($pin_y - $escape, $spine_low - $edge)}]
    set pin_high [expr {min($pin_y + $escape, $spine_high + $edge)}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      puts $file [guide [expr {$x - $reach}] $pin_low [expr {$x + $reach}] $pin_high $layer]
    }
    puts $file [guide [expr {$x - $reach}] [expr {min($pin_y, $y) - $row_height}] [expr {$x + $reach}] \
      [expr {max($pin_y, $y + $row_height) + $row_height}] M7]
    puts $file [guide [expr {$x - $reach}] $y [expr {$x + $reach}] [expr {$y + $row_height}] M6]
  }
  puts $file [guide $x0 $y $x1 [expr {$y + $row_height}] M6]
  puts $file ")"
}
close $file
exec cat $::env(RESULTS_DIR)/route_spine.guide $::env(RESULTS_DIR)/route_bands.guide > $::env(RESULTS_DIR)/route.guide
read_guides $::env(RESULTS_DIR)/route.guide
utl::info FLW 922 "band guides: [llength $routes] nets, lower band [expr {[dict get $used lower] / $dbu}] um, upper [expr {[dict get $used upper] / $dbu}] um"
