source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

# Long two-point connections leave the spine: each runs down over a tile on M7, along the
# M6 band over its SRAM row and up again, with repeaters only where the wire would get too
# long. The spine keeps the local and the broadcast nets. These nets are kept as special
# through global routing, so that neither the router nor the repairs take them up, and
# band_guides.tcl gives them their guides afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_span [expr {round($::env(BAND_MIN_SPAN_UM) * $dbu)}]
set load_spread [expr {round(10.0 * $dbu)}]
set repeater_step [expr {round(3.0 * $dbu)}]
set max_run [expr {round($::env(BAND_MAX_RUN_UM) * $dbu)}]
lassign [spine_bounds] spine_low spine_high
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set edge_gap [expr {round(1.0 * $dbu)}]
set tile_box [[lindex [tile_instances] 0] getBBox]
set detour [expr {3 * ([$tile_box yMax] - [$tile_box yMin]) / 2}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc center_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# signals that start at a cell or tile that is no repeater and end, through a chain of
# single repeaters, at pins within a few microns of each other
set signals {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_repeater [$driver getInst]]} {
    continue
  }
  set chain {}
  set end $net
  while {[llength [set loads [loads_of $end]]] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set repeater [[lindex $loads 0] getInst]
    lappend chain $repeater
    set end [[output_of $repeater] getNet]
    if {[llength [$end getBTerms]]} {
      break
    }
  }
  set loads [loads_of $end]
  if {![llength $loads] || [llength [$end getBTerms]]} {
    continue
  }
  set load_xs [lmap load $loads { center_x $load }]
  if {[tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs] > $load_spread} {
    continue
  }
  set span [expr {abs([center_x $driver] - [lindex $load_xs 0])}]
  if {$span >= $min_span} {
    lappend signals [list $driver $loads $chain $span]
  }
}

# The chains give way to a buffer at the source, since tile ports and gates drive a band
# wire too slowly, and to repeaters at even steps in the spine. Repeaters of signals with
# the same ends are spread along the spine, since each needs an M7 track where it stands.
set removed 0
set inserted 0
set sources {}
foreach signal $signals {
  lassign $signal driver loads chain span
  set load_pins [lmap load $loads { get_pins [$load getName] }]
  if {[llength $chain]} {
    remove_buffers {*}[lmap repeater $chain { $repeater getName }]
    incr removed [llength $chain]
  }
  set x0 [center_x $driver]
  set x1 [center_x [lindex $loads 0]]
  set y0 [expr {([[$driver getBBox] yMin] + [[$driver getBBox] yMax]) / 2}]
  set y0 [expr {min(max($y0, $spine_low + $edge_gap), $spine_high - $edge_gap)}]
  set source [insert_buffer -load_pins $load_pins -buffer_cell $::env(BAND_BUFFER) \
    -location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] -buffer_name band_source -net_name band]
  lappend sources [get_full_name $source]
  incr inserted
  set steps [expr {int(ceil(double($span + $detour) / $max_run))}]
  set spread [expr {(($inserted % 9) - 4) * $repeater_step}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps + $spread}]
    insert_buffer -load_pins $load_pins -buffer_cell $::env(BAND_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($spine_middle) / $dbu}]] \
      -buffer_name band_repeater -net_name band
    incr inserted
  }
}
detailed_placement

set count 0
foreach name $sources {
  set net [[output_of [$block findInst $name]] getNet]
  while {1} {
    set_dont_touch [$net getName]
    $net setSpecial
    incr count
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![string match band_repeater* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
}
utl::info FLW 920 "bands: [llength $signals] signals over $::env(BAND_MIN_SPAN_UM) um, $removed repeaters removed, $inserted put in, $count nets"

# global route capacity: the spine has only M2, M4 and M6 along it, and the stock 25%
# reserve on every layer left it short of tracks that the detailed router could use
set_global_routing_layer_adjustment M2-M7 0.1
