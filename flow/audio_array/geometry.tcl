proc greatest_divisor {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc least_multiple {a b} {
  expr {$a / [greatest_divisor $a $b] * $b}
}

proc tile_index {inst} {
  if {![regexp {u_tile_([0-9]+)$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no index"
  }
  return $index
}

proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "audio_tile"} {
      lappend tiles [list [tile_index $inst] $inst]
    }
  }
  if {[llength $tiles] != 8} {
    error "expected 8 instances of audio_tile, found [llength $tiles]"
  }
  lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }
}

proc site_steps {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL" && $site ne ""} {
      return [list [$site getWidth] [$site getHeight]]
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

# steps in database units on which tile origins keep the tile's tracks on the top's:
# x on the site width and the pitch of every vertical routing layer the top uses,
# y on the row height
proc placement_steps {} {
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  lassign [site_steps] x_step y_step
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" &&
        [$layer getRoutingLevel] <= $top_level} {
      set x_step [least_multiple $x_step [$layer getPitchX]]
    }
  }
  list $x_step $y_step
}

proc round_up {value step} {
  expr {(($value + $step - 1) / $step) * $step}
}

# die, core and tile origins in database units, from the tile abstract
proc tile_plan {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster audio_tile]
  if {$master eq "NULL" || $master eq ""} {
    error "no abstract of audio_tile is loaded"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  lassign [placement_steps] x_step y_step

  set channel [expr {round($::env(TILE_CHANNEL_UM) * $dbu)}]
  set spine_max [expr {round($::env(SPINE_MAX_UM) * $dbu)}]
  set edge [expr {round($::env(DIE_EDGE_UM) * $dbu)}]

  set x_pitch [round_up [expr {$width + $channel}] $x_step]
  set x_margin [round_up $edge $x_step]
  set y_margin [round_up $edge $y_step]
  set lower_y $y_margin
  set upper_y [expr {(($lower_y + $height + $spine_max) / $y_step) * $y_step}]
  if {$upper_y < $lower_y + $height} {
    error "no spine fits between the tile rows"
  }

  set die_width [expr {2 * $x_margin + 3 * $x_pitch + $width}]
  set die_height [round_up [expr {$upper_y + $height + $y_margin}] $y_step]

  set origins {}
  for {set index 0} {$index < 8} {incr index} {
    set x [expr {$x_margin + ($index % 4) * $x_pitch}]
    if {$index < 4} {
      lappend origins [list $x $lower_y R0]
    } else {
      lappend origins [list $x $upper_y MX]
    }
  }

  dict create dbu $dbu width $width height $height channel [expr {$x_pitch - $width}] \
    spine [expr {$upper_y - $lower_y - $height}] die [list 0 0 $die_width $die_height] \
    core [list $x_margin $y_margin [expr {$die_width - $x_margin}] [expr {$die_height - $y_margin}]] \
    origins $origins
}

# the spine between the placed tile rows, {low high} in database units
proc spine_bounds {} {
  set low {}
  set high {}
  foreach inst [tile_instances] {
    set box [$inst getBBox]
    if {[tile_index $inst] < 4} {
      lappend low [$box yMax]
    } else {
      lappend high [$box yMin]
    }
  }
  list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]
}

proc microns {value} {
  format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}
