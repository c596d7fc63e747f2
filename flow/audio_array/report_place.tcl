source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 4 > $report
report_tns -max -digits 4 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 4 >> $report
}

# cells and flavours without taps and tiles
set counts [dict create R 0 L 0 SL 0 other 0]
set cells 0
set registers 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match SDFH* [$master getName]]} {
    incr registers
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

# spine rows
set rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * [$box dy]}]
}

set channel [open $report a]
puts $channel "cells without taps and tiles: $cells, of them registers: $registers"
dict for {flavour count} $counts {
  puts $channel [format "%-5s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $channel [format "cell area %.1f um2 in %.1f um2 of rows: %.1f%%" \
  [expr {$area / 1e6}] [expr {$rows / 1e6}] [expr {100.0 * $area / $rows}]]
close $channel
report_design_area >> $report
