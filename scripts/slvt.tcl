if {[catch {
  source [file dirname [info script]]/read_layout.tcl
  set level $::env(LEVEL)
  set limit 25.0

  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells in $::env(LAYOUT_DEF)"
  }
  set percent [expr {100.0 * $slvt / $cells}]
} message]} {
  puts "ERROR slvt: $message"
  exit 2
}

puts "slvt: $level, $slvt of $cells standard cells in [file tail $::env(LAYOUT_DEF)]"
puts "FIGURE ${level}_cells $cells"
puts "FIGURE ${level}_slvt_cells $slvt"
puts [format "FIGURE %s_slvt_pct %.2f" $level $percent]
if {$percent > $limit} {
  puts [format "MISS %s_slvt_pct %.2f above %.0f" $level $percent $limit]
  exit 1
}
exit 0
