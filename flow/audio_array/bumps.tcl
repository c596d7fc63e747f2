# the bump map: a 50 um array centred on the die, VDD and VSS alternating in both
# directions, each bump entered at points on the M9 straps of its net that lie wholly
# under its 16 um pad; written as the [power] sources for the sign-off configuration
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($::env(BUMP_PITCH_UM) * $dbu)}]
set pad [expr {round(16 * $dbu)}]
set x_first [expr {([$die dx] % $pitch) / 2 + $pitch / 2}]
set y_first [expr {([$die dy] % $pitch) / 2 + $pitch / 2}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$x_first + $column * $pitch < [$die xMax]} {incr column} {
  for {set row 0} {$y_first + $row * $pitch < [$die yMax]} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
    dict incr bumps $net_name
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x0 < $x - $pad / 2 || $x1 > $x + $pad / 2} {
        continue
      }
      foreach offset {-6 -2 2 6} {
        set point_y [expr {$y + $offset * $dbu}]
        if {$point_y > $y0 && $point_y < $y1} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} \
            [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {double($point_y) / $dbu}]]
        }
      }
    }
  }
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $file
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS,\
  [llength [dict get $points VDD]] and [llength [dict get $points VSS]] source points"
