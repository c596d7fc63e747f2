source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

# the register behind a tile input, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      continue
    }
    set inst [$other getInst]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm CLK] ne ""} {
      return $inst
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 1} {
      return [driving_register [lindex $inputs 0]]
    }
  }
  error "no register drives [$net getName]"
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# the nearest free sites of the row to x, and the cell placed there as fixed
proc place_beside {inst row x} {
  set block [ord::get_db_block]
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set origin [$row_box xMin]
  set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  set window [expr {40 * [$block getDbUnitsPerMicron]}]

  set taken {}
  foreach blockage [$block getBlockages] {
    lappend taken [$blockage getBBox]
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[overlaps $box [expr {$x - $window}] $y [expr {$x + $window}] [expr {$y + $height}]]} {
      lappend taken $box
    }
  }

  for {set step 0} {$step < 400} {incr step} {
    set candidate [expr {$x + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach box $taken {
      if {[overlaps $box $candidate $y [expr {$candidate + $width}] [expr {$y + $height}]]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $candidate $y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free site for [$inst getName] near [microns $x] um"
}

# the row next to the spine edge of a tile
proc spine_row {tile} {
  lassign [spine_bounds] low high
  set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low + $halo || [$box yMax] > $high - $halo} {
      continue
    }
    if {[tile_index $tile] < 4} {
      set distance [expr {[$box yMin] - $low}]
    } else {
      set distance [expr {$high - [$box yMax]}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  lindex $best 1
}

# Links between two tiles cross the boundary in a stretch from the first shift pin of one
# tile to the last of the next, which a soft blockage keeps clear of the placer's cells so
# that the links keep their tracks. A hard one would also cover the row's tap cells. The
# stretch at B12 reaches further east, so that the central logic, which the placer puts
# along tile 1, stays west of the links there instead of spreading over them.
proc shift_pin_span {tile end} {
  set xs {}
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$end eq "east" && ![string match shift_east_out* $name] && ![string match shift_west_in* $name]} {
      continue
    }
    if {$end eq "west" && ![string match shift_east_in* $name] && ![string match shift_west_out* $name]} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  if {[llength $xs] == 0} {
    error "[$tile getName] has no shift pins at its $end end"
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

set block [ord::get_db_block]
lassign [spine_bounds] spine_low spine_high
set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set tiles [tile_instances]
set stretches {}
for {set index 0} {$index < 3} {incr index} {
  set west_tile [lindex $tiles $index]
  set east_tile [lindex $tiles [expr {$index + 1}]]
  set x0 [expr {[lindex [shift_pin_span $west_tile east] 0] - $margin}]
  set x1 [expr {[lindex [shift_pin_span $east_tile west] 1] + $margin}]
  if {$index == 1} {
    set x1 [expr {$x1 + round($::env(CENTRAL_EAST_CLEARANCE_UM) * [$block getDbUnitsPerMicron])}]
  }
  set blockage [odb::dbBlockage_create $block $x0 $spine_low $x1 $spine_high]
  $blockage setSoft
  lappend stretches [list $x0 $x1]
  puts "link stretch [expr {$index}][expr {$index + 1}]: [microns $x0] to [microns $x1] um, kept clear"
}

# root clock enable and reset registers beside each tile's clock pin, so that
# the enable reaches the tile's root gate within the cycle
set placed {}
foreach tile [tile_instances] {
  set clock_box [[$tile findITerm clk] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set row [spine_row $tile]
  set side -1
  foreach pin {clock_enable reset} {
    set register [driving_register [$tile findITerm $pin]]
    if {[dict exists $placed $register]} {
      puts "[$tile getName]/$pin: [$register getName] serves [dict get $placed $register] too"
      continue
    }
    set width [[$register getMaster] getWidth]
    place_beside $register $row [expr {$clock_x + ($side < 0 ? -$width : $width)}]
    dict set placed $register [$tile getName]
    puts "[$tile getName]/$pin: [$register getName] at [microns [lindex [$register getLocation] 0]] um"
    set side 1
  }
}

# the register that alone reads a tile output, through the one cell between them
proc chain_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    foreach pin [$cell getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      foreach reader [[$pin getNet] getITerms] {
        if {[[$reader getMTerm] getName] eq "D" && [string match "*_chain.stage*" [[$reader getInst] getName]]} {
          return [$reader getInst]
        }
      }
    }
  }
  return ""
}

# rows of the spine ordered by distance from a tile's edge
proc spine_rows {tile} {
  lassign [spine_bounds] low high
  set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low + $halo || [$box yMax] > $high - $halo} {
      continue
    }
    if {[tile_index $tile] < 4} {
      lappend rows [list [expr {[$box yMin] - $low}] $row]
    } else {
      lappend rows [list [expr {$high - [$box yMax]}] $row]
    }
  }
  lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }
}

# Each read-back chain stage sits beside its tile's data pin, so that only the chain's own 8
# wires run between two tiles. Left to the placer, the stages of all eight tiles gathered near
# their reader and every tile's data crossed the spine's middle.
set chained 0
foreach tile [tile_instances] {
  set rows [spine_rows $tile]
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match sample_out_data* $name] && ![string match config_rdata* $name]} {
      continue
    }
    set register [chain_register $iterm]
    if {$register eq ""} {
      error "[$tile getName]/$name reaches no read-back chain register"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set placed_here 0
    foreach row $rows {
      if {![catch {place_beside $register $row $x}]} {
        set placed_here 1
        break
      }
    }
    if {!$placed_here} {
      error "no free site for [$register getName] beside [$tile getName]"
    }
    incr chained
  }
}
puts "read-back chains: $chained stage registers placed beside their tiles"

source $::env(AUDIO_ARRAY_FLOW)/channel_sets.tcl
