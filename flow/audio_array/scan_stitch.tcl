source $::env(AUDIO_ARRAY_FLOW)/geometry.tcl

set block [ord::get_db_block]

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port whose clock reaches a register, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [clock_port [$inst findITerm CLK]]
  }
  set inputs [signal_inputs $inst]
  if {[llength $inputs] == 1} {
    return [clock_port [lindex $inputs 0]]
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the register that alone reads this one's output on its data pin, directly or through
# one buffer or inverter; a synchronizer's first stage is then always followed by its second
proc sole_reader {inst} {
  set loads [input_loads [output_net $inst]]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set reader [$load getInst]
  if {[[$load getMTerm] getName] eq "D"} {
    return $reader
  }
  if {[llength [signal_inputs $reader]] != 1 || [$reader findITerm CLK] ne "NULL"} {
    return ""
  }
  foreach iterm [$reader getITerms] {
    if {[$iterm isOutputSignal]} {
      set next [input_loads [$iterm getNet]]
      if {[llength $next] == 1 && [[[lindex $next 0] getMTerm] getName] eq "D"} {
        return [[lindex $next 0] getInst]
      }
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# runs of registers that must stay together, each a list of instances
proc segments {registers} {
  set member {}
  foreach inst $registers {
    dict set member $inst 1
  }
  set next {}
  set taken {}
  foreach inst $registers {
    set reader [sole_reader $inst]
    if {$reader ne "" && $reader ne $inst && [dict exists $member $reader] && ![dict exists $taken $reader]} {
      dict set next $inst $reader
      dict set taken $reader 1
    }
  }
  set done {}
  set runs {}
  foreach inst $registers {
    if {[dict exists $taken $inst] || [dict exists $done $inst]} {
      continue
    }
    set run {}
    while {$inst ne "" && ![dict exists $done $inst]} {
      lappend run $inst
      dict set done $inst 1
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    lappend runs $run
  }
  # closed loops of sole readers have no head
  foreach inst $registers {
    if {![dict exists $done $inst]} {
      set run {}
      while {$inst ne "" && ![dict exists $done $inst]} {
        lappend run $inst
        dict set done $inst 1
        set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
      }
      lappend runs $run
    }
  }
  return $runs
}

# runs from west to east; the spine is a strip, so a chain in that order is close to the
# shortest and ends nearest the scan outputs at the east end
proc order_runs {runs} {
  set keyed [lmap run $runs { list [lindex [center [lindex $run 0]] 0] $run }]
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

# takes an input pin off its net, and removes a tie cell left without loads
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  $iterm disconnect
  if {[llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Synthesis drives a tied output port through a buffer. That buffer and its tie cell go with
# the port's old net, which otherwise keeps the port's name and gives it a second driver in
# the written netlist.
proc remove_tied {net} {
  while {$net ne "" && [llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $bterm disconnect
    remove_tied $old
  }
  $bterm connect $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {registers net} {
  foreach inst $registers {
    set scan_input [$inst findITerm SI]
    release $scan_input
    $scan_input connect $net
    set net [output_net $inst]
  }
  return $net
}

# registers by domain
set core {}
set apb {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend core $inst }
    pclk { lappend apb $inst }
    default { error "scan: [$inst getName] is clocked from neither clk nor pclk" }
  }
}

# core registers in sixteen parts of equal length from west to east, four to each column
# of tiles (two to the lower tile, two to the upper), so that every chain takes its share
# and stays near its tile
set tiles [tile_instances]
set runs {}
set total 0
foreach run [order_runs [segments $core]] {
  lappend runs $run
  incr total [llength $run]
}
set parts [lrepeat 16 {}]
set counted 0
foreach run $runs {
  set part [expr {min(15, $counted * 16 / max(1, $total))}]
  lset parts $part [concat [lindex $parts $part] [list $run]]
  incr counted [llength $run]
}

for {set tile 0} {$tile < 8} {incr tile} {
  set inst [lindex $tiles $tile]
  set first_part [expr {4 * ($tile % 4) + ($tile < 4 ? 0 : 2)}]
  set halves [lrange $parts $first_part [expr {$first_part + 1}]]

  # the tile chain whose output lies further west takes the western part
  set tile_chains {0 1}
  set outputs [lmap chain {0 1} { $inst findITerm "scan_out\[$chain\]" }]
  if {"NULL" ni $outputs && "" ni $outputs} {
    set west_first [expr {[[[lindex $outputs 0] getBBox] xMin] <= [[[lindex $outputs 1] getBBox] xMin]}]
    set tile_chains [expr {$west_first ? {0 1} : {1 0}}]
  }

  foreach half {0 1} {
    set tile_chain [lindex $tile_chains $half]
    set chain [expr {2 * $tile + $tile_chain}]
    set net [port_net "scan_in\[$chain\]"]
    set tile_input [$inst findITerm "scan_in\[$tile_chain\]"]
    set tile_output [$inst findITerm "scan_out\[$tile_chain\]"]
    if {$tile_input ne "NULL" && $tile_input ne "" && $tile_output ne "NULL" && $tile_output ne ""} {
      release $tile_input
      $tile_input connect $net
      set net [$tile_output getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$tile_chain"]
        $tile_output connect $net
      }
    } else {
      puts "scan: chain $chain does not pass through [$inst getName], which has no scan ports"
    }
    set registers [concat {*}[lindex $halves $half]]
    drive_port "scan_out\[$chain\]" [stitch $registers $net]
    puts "scan: chain $chain through [$inst getName] and [llength $registers] top registers"
  }
}

# apb registers in chain 16
set net [port_net "scan_in\[16\]"]
set registers [concat {*}[order_runs [segments $apb]]]
drive_port "scan_out\[16\]" [stitch $registers $net]
puts "scan: chain 16 through [llength $registers] apb registers"
