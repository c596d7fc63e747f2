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

# Each core chain runs from its scan input at the west end along the spine, through its tile's
# chain, and on to its scan output at the east end. A single link across the spine took 1.17 ns
# against the scan inputs' bound of one core period, so every link is kept short: the top's
# registers are dealt out west to east, each run to the shortest chain, and a chain takes the runs
# west of its tile ahead of the tile and the others after it.
set tiles [tile_instances]
set chains {}
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [lindex $tiles $tile]
  foreach tile_chain {0 1} {
    set tile_input [$inst findITerm "scan_in\[$tile_chain\]"]
    set tile_output [$inst findITerm "scan_out\[$tile_chain\]"]
    if {$tile_input eq "NULL" || $tile_input eq "" || $tile_output eq "NULL" || $tile_output eq ""} {
      error "scan: [$inst getName] has no scan ports for chain $tile_chain"
    }
    set box [$tile_input getBBox]
    set entry [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend chains [dict create chain [expr {2 * $tile + $tile_chain}] tile $inst entry $entry \
      input $tile_input output $tile_output before {} after {} length 0]
  }
}

foreach run [order_runs [segments $core]] {
  set x [lindex [center [lindex $run 0]] 0]
  set best ""
  foreach index [lsearch -all $chains *] {
    set length [dict get [lindex $chains $index] length]
    if {$best eq "" || $length < $best_length} {
      set best $index
      set best_length $length
    }
  }
  set chain [lindex $chains $best]
  if {$x < [dict get $chain entry]} {
    dict lappend chain before {*}$run
  } else {
    dict lappend chain after {*}$run
  }
  dict incr chain length [llength $run]
  lset chains $best $chain
}

foreach chain $chains {
  set index [dict get $chain chain]
  set net [stitch [dict get $chain before] [port_net "scan_in\[$index\]"]]
  release [dict get $chain input]
  [dict get $chain input] connect $net
  set tile_output [dict get $chain output]
  set net [$tile_output getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "[[dict get $chain tile] getName]_scan_out_[expr {$index % 2}]"]
    $tile_output connect $net
  }
  drive_port "scan_out\[$index\]" [stitch [dict get $chain after] $net]
  puts "scan: chain $index through [[dict get $chain tile] getName], [llength [dict get $chain before]] top registers ahead and [llength [dict get $chain after]] after"
}

# apb registers in chain 16
set net [port_net "scan_in\[16\]"]
set registers [concat {*}[order_runs [segments $apb]]]
drive_port "scan_out\[16\]" [stitch $registers $net]
puts "scan: chain 16 through [llength $registers] apb registers"
