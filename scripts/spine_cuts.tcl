if {[catch {
  source [file dirname [info script]]/read_layout.tcl

  proc microns {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  # tile boxes, lower row 0 to 3 and upper row 4 to 7
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "audio_tile" && [regexp {u_tile_([0-9]+)$} [$inst getName] -> index]} {
      dict set tiles $index [$inst getBBox]
    }
  }
  if {[dict size $tiles] != 8} {
    error "expected 8 tiles, found [dict size $tiles]"
  }

  # cuts: the middle of each tile of the lower row, the middle of the die and every channel
  # between two of those tiles
  set die [$block getDieArea]
  set cuts [list middle [expr {([$die xMin] + [$die xMax]) / 2}]]
  for {set index 0} {$index < 4} {incr index} {
    set tile [dict get $tiles $index]
    lappend cuts "tile_$index" [expr {([$tile xMin] + [$tile xMax]) / 2}]
  }
  for {set index 0} {$index < 3} {incr index} {
    set west [dict get $tiles $index]
    set east [dict get $tiles [expr {$index + 1}]]
    lappend cuts "channel_$index[expr {$index + 1}]" [expr {([$west xMax] + [$east xMin]) / 2}]
  }

  # and the median of the central logic's cells, the channel-set registers left out
  set central {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(channel_scheduler|sample_router|apb_register_file|mbist_controller)\.} $name]
        && ![regexp {^(u_apb_register_file\.channel_enable|u_channel_scheduler\.(acceptance|processing))\\?\[} $name]} {
      set box [$inst getBBox]
      lappend central [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $central] == 0} {
    error "no cell of the central logic"
  }
  lappend cuts central_logic [lindex [lsort -integer $central] [expr {[llength $central] / 2}]]

  # x of every pin of a signal net: cell pins by their cell's box, tile pins by the pin shape,
  # ports by their placement
  proc pin_xs {net} {
    set xs {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "audio_tile"} {
        set box [$iterm getBBox]
      } else {
        set box [$inst getBBox]
      }
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    return $xs
  }

  # nets by group: a net between two tiles is a shift link, a net with a tile pin is a tile net,
  # and a net of a channel-set register or a column lookup belongs to the channel sets
  proc net_group {net} {
    set tile_pins 0
    set tile_names {}
    set channel_sets 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "audio_tile"} {
        incr tile_pins
        lappend tile_names [[$iterm getMTerm] getName]
      } elseif {[regexp {^(u_apb_register_file\.channel_enable|u_channel_scheduler\.(acceptance|processing))\\?\[|^g_column} [$inst getName]]} {
        set channel_sets 1
      }
    }
    if {$tile_pins >= 2 && [lsearch -glob $tile_names shift_*] >= 0} {
      return shift_link
    }
    if {$tile_pins == 1} {
      regsub {\[.*} [lindex $tile_names 0] {} port
      regsub {_[^_]*$} $port {} group
      return "tile_$group"
    }
    if {$tile_pins > 1} {
      return tile_broadcast
    }
    if {$channel_sets} {
      return channel_sets
    }
    return top_logic
  }

  set counts {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set xs [pin_xs $net]
    if {[llength $xs] < 2} {
      continue
    }
    incr nets
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set group ""
    foreach {name x} $cuts {
      if {$low < $x && $high > $x} {
        if {$group eq ""} {
          set group [net_group $net]
        }
        dict incr counts "$name $group"
        dict incr counts "$name total"
      }
    }
  }
  if {$nets == 0} {
    error "no signal nets with two pins or more"
  }

  puts "signal nets read: $nets"
  foreach {name x} $cuts {
    puts "cut $name at x = [microns $x] um"
    foreach key [lsort [dict keys $counts "$name *"]] {
      puts [format "  %-24s %5d" [lindex $key 1] [dict get $counts $key]]
    }
    if {![dict exists $counts "$name total"]} {
      error "no net crosses $name"
    }
    puts "FIGURE cut_${name} [dict get $counts "$name total"]"
  }
} message]} {
  puts "ERROR spine cuts: $message"
  exit 2
}
exit 0
