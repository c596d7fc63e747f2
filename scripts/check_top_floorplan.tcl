# usage: DEF=placed.def TILE_LEF=audio_tile.lef openroad -no_init -exit scripts/check_top_floorplan.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {12 * $dbu}]
set failures 0

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a buffer or an inverter passes a chain or an enable on
proc repeater_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  expr {$inputs == 1 && $output ne "" && [$inst findITerm CLK] eq "NULL" ? $output : ""}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "audio_tile"} {
    if {[regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
}
verdict tiles [expr {[dict size $tiles] == 8}] "[dict size $tiles] of u_tile_0 to u_tile_7"
if {[dict size $tiles] != 8} {
  exit 1
}

set orientation_ok 1
set row_ok 1
set column_ok 1
set detail {}
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $tiles $index]
  set wanted [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    set orientation_ok 0
    lappend detail "[$inst getName] [$inst getOrient]"
  }
  set first [dict get $tiles [expr {$index < 4 ? 0 : 4}]]
  if {[[$inst getBBox] yMin] != [[$first getBBox] yMin]} {
    set row_ok 0
  }
  if {$index < 4} {
    set above [dict get $tiles [expr {$index + 4}]]
    if {[[$inst getBBox] xMin] != [[$above getBBox] xMin] || [[$inst getBBox] yMax] > [[$above getBBox] yMin]} {
      set column_ok 0
    }
  }
}
verdict orientation $orientation_ok "tiles 0 to 3 R0, 4 to 7 MX [join $detail {, }]"
verdict rows $row_ok "each row of four on one line"
verdict columns $column_ok "tile n below tile n+4"

# channels and spine
set channels {}
set channel_ok 1
foreach row {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    set west [[dict get $tiles [expr {$row + $column}]] getBBox]
    set east [[dict get $tiles [expr {$row + $column + 1}]] getBBox]
    set width [expr {[$east xMin] - [$west xMax]}]
    lappend channels [um $width]
    if {$width <= 0 || $width > $limit} {
      set channel_ok 0
    }
  }
}
verdict channels $channel_ok "[join $channels { }] um, at most 12"
puts "FIGURE top_channel_max_um [format %.3f [tcl::mathfunc::max {*}$channels]]"

set spine_low [tcl::mathfunc::max {*}[lmap index {0 1 2 3} { [[dict get $tiles $index] getBBox] yMax }]]
set spine_high [tcl::mathfunc::min {*}[lmap index {4 5 6 7} { [[dict get $tiles $index] getBBox] yMin }]]
set spine [expr {$spine_high - $spine_low}]
verdict spine [expr {$spine > 0 && $spine <= $limit}] "[um $spine] um, at most 12"
puts "FIGURE top_spine_um [um $spine]"

# tile ports face the spine
set facing_ok 1
set detail {}
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set edge [expr {$index < 4 ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] > $edge || [$pin yMax] < $edge} {
      set facing_ok 0
      lappend detail "[$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
}
verdict port_edges $facing_ok "every tile pin on the edge at the spine [join $detail {, }]"

# top pins at the ends of the spine, on M4 and M6
set die [$block getDieArea]
set side_ok 1
set layer_ok 1
set detail {}
set counts {west 0 east 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set east [string match scan_out* $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at_edge [expr {$east ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
      set in_spine [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
      if {!$at_edge || !$in_spine} {
        set side_ok 0
        lappend detail $name
      }
      if {[[$box getTechLayer] getName] ni {M4 M6}} {
        set layer_ok 0
        lappend detail "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  dict incr counts [expr {$east ? "east" : "west"}]
}
verdict pin_sides $side_ok "[dict get $counts west] west, [dict get $counts east] east [join [lrange $detail 0 9] {, }]"
verdict pin_layers $layer_ok "M4 and M6"

# signal wiring up to M7, supply up to M9
# odb gives no layer of a wire's segments in Tcl, so the regular nets of the DEF are read
set high {}
set section ""
set net_name ""
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
    continue
  }
  if {[string match "END *NETS*" $line]} {
    set section ""
    continue
  }
  if {$section ne "NETS"} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net_name $name
  }
  if {[regexp {(ROUTED|NEW)\s+(M8|M9)\s} $line] && $net_name ni $high} {
    lappend high $net_name
  }
}
close $channel
verdict routing_layers [expr {[llength $high] == 0}] "signals up to M7 [join [lrange $high 0 9] {, }]"

# standard cells only in the spine
set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    lappend outside [$inst getName]
  }
}
verdict spine_cells [expr {[llength $outside] == 0}] "[llength $outside] cells outside [join [lrange $outside 0 4] {, }]"

# root clock enable registers beside each tile's clock pin
set far {}
dict for {index inst} $tiles {
  set clock [[$inst findITerm clk] getBBox]
  set register [[driver [[$inst findITerm clock_enable] getNet]] getInst]
  while {[repeater_output $register] ne ""} {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal]} {
        set register [[driver [$iterm getNet]] getInst]
      }
    }
  }
  if {[$register findITerm CLK] eq "NULL"} {
    lappend far "[$inst getName] (no register)"
    continue
  }
  set box [$register getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$clock xMin] - [$clock xMax]) / 2) +
                      abs(([$box yMin] + [$box yMax] - [$clock yMin] - [$clock yMax]) / 2)}]
  if {$distance > 5 * $dbu} {
    lappend far "[$inst getName] [um $distance] um"
  }
}
verdict enables [expr {[llength $far] == 0}] "register within 5 um of each tile clock pin [join $far {, }]"

# scan chains from port to port, through the buffers that repair added
proc chain_step {net chain} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return [list end $net]
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list register $inst]
      }
      if {[regexp {^scan_in\[([01])\]$} $pin -> tile_chain] && [[$inst getMaster] getName] eq "audio_tile"} {
        return [list tile [$inst findITerm "scan_out\[$tile_chain\]"]]
      }
      if {[$iterm isInputSignal] && [repeater_output $inst] ne ""} {
        lappend nets [[repeater_output $inst] getNet]
      }
    }
  }
  return {}
}

set visited {}
set chain_ok 1
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set through 0
  while {$length <= 100000} {
    lassign [chain_step $net $chain] kind object
    if {$kind eq "register"} {
      dict incr visited [$object getName]
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "tile"} {
      incr through
      set net [$object getNet]
    } else {
      break
    }
    if {$net eq "NULL" || $net eq ""} {
      break
    }
  }
  if {$kind ne "end"} {
    set chain_ok 0
  }
  lappend lengths "$chain:$length[expr {$through ? "+tile" : ""}]"
}
set registers 0
set repeated 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr registers
    if {![dict exists $visited [$inst getName]] || [dict get $visited [$inst getName]] != 1} {
      incr repeated
    }
  }
}
verdict scan_chains [expr {$chain_ok && $repeated == 0}] "17 chains, $registers registers, $repeated off a chain or on two ([join $lengths { }])"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
