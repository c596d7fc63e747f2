if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libraries [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2*.lib.gz \
                   $platform/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_220123.lib]
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
  if {[info exists ::env(EXTRA_LIB)]} {
    lappend libraries {*}$::env(EXTRA_LIB)
  }
  foreach library $libraries {
    read_liberty $library
  }
  source [file dirname [info script]]/read_layout.tcl
  read_sdc $::env(SDC)

  # extracted parasitics where the layout has them, else the flow's estimate from placement
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    source $::env(LAYER_PARASITICS)
    estimate_parasitics -placement
  }

  set level $::env(LEVEL)

  # units by instance name, first match wins; a lane's units are found once per lane slot
  set lane_units {
    clock_gates   {u_datapath_gate.* u_register_file.u_write_gate.*}
    multiplier    {u_multiplier.*}
    accumulator   {u_accumulator.*}
    register_file {u_register_file.* register_a_r1(* register_b_r1(*}
    address       {u_coefficient_address.* u_state_address.*}
    shift         {u_east_gate.* u_west_gate.* east(* west(* shift_r(* shift_r1(*}
    output_queue  {u_output_queue.* output_value(*}
    sample_buffer {u_sample_buffer.* sample_done*}
    sram_collar   {u_coefficient_memory.* u_state_memory.*}
    decode        {*}
  }
  set top_units(tile) {
    root_gate   {u_root_gate.*}
    microcode   {u_sequencer.u_microcode_memory.*}
    broadcast   {u_sequencer.word(* u_sequencer.stage_word(* u_sequencer.word_valid* u_sequencer.stage_valid*}
    sequencer   {u_sequencer.*}
    capture     {reset_q* pass_*_q* sample_in_*_q* sample_out_*_q* config_*_q* bist_*_q*}
    config      {u_staging_gate.* u_read_data_gate.* config_* staging(* microcode_request* coefficient_request(*
                 state_request(*}
    sample_out  {u_output_data_gate.* sample_out_*}
  }
  set top_units(top) {
    tile_links    {u_tile_?}
    readback_chains {u_output_chain.* u_readback_chain.*}
    scheduler     {u_channel_scheduler.*}
    router        {u_sample_router.*}
    channel_lookups {g_column*}
    register_file {u_apb_register_file.* u_apb_bridge.*}
    bist          {u_mbist_controller.*}
    reset         {u_core_reset_synchronizer.* u_apb_reset_synchronizer.* tile_reset(* reset_hold(* reset_extension(*}
  }
  if {![info exists top_units($level)]} {
    error "no units for the level $level"
  }

  set block [ord::get_db_block]
  # the layout keeps brackets in names escaped
  proc plain {name} {
    string map {\\ ""} $name
  }
  proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      return ""
    }
    return $net
  }

  # instances with a function, their kind and their nets
  set lanes {}
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    set name [plain [$inst getName]]
    lappend names $name
    set kind($name) logic
    if {[$master isBlock]} {
      set kind($name) macro
      set master_of($name) [$master getName]
    } elseif {[string match ICG* [$master getName]]} {
      set kind($name) gate
    } elseif {[$master isSequential]} {
      set kind($name) register
    }
    set outputs($name) {}
    set inputs($name) {}
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs($name) $net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs($name) $net
        if {[$net getSigType] eq "CLOCK" && $kind($name) in {register macro}} {
          lappend clock_pins($name) [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    if {[regexp {^(lane_slot\[\d+\])\.} $name -> slot] && $slot ni $lanes} {
      lappend lanes $slot
    }
  }
  if {$level eq "tile" && [llength $lanes] == 0} {
    error "no lane_slot instances in the tile"
  }
  set lanes [lsort -dictionary $lanes]
  set groups {}
  foreach slot $lanes {
    foreach {unit patterns} $lane_units {
      lappend groups [string map {[ "" ] ""} $slot].$unit
      set rules([lindex $groups end]) [lmap pattern $patterns {string cat [string map {[ ( ] )} $slot] .u_lane. $pattern}]
    }
  }
  foreach {unit patterns} $top_units($level) {
    lappend groups $unit
    set rules($unit) $patterns
  }

  # a named instance goes by its name, matched with parentheses in place of brackets
  set unit_of [dict create]
  foreach name $names {
    set key [string map {[ ( ] )} $name]
    foreach group $groups {
      foreach pattern $rules($group) {
        if {[string match $pattern $key]} {
          dict set unit_of $name $group
          break
        }
      }
      if {[dict exists $unit_of $name]} {
        break
      }
    }
  }

  # clock cells: gates, and buffers and inverters that drive a clock net; each belongs to the
  # lane that holds all registers below it, else to the root clock tree
  proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [plain [[$iterm getInst] getName]]
      }
    }
    return $loads
  }
  set clock_cells {}
  foreach name $names {
    if {$kind($name) eq "gate"} {
      lappend clock_cells $name
      continue
    }
    if {$kind($name) eq "logic"} {
      foreach net $outputs($name) {
        if {[$net getSigType] eq "CLOCK"} {
          set kind($name) clock
          lappend clock_cells $name
          break
        }
      }
    }
  }
  proc clock_sinks {name} {
    global kind outputs sinks_of
    if {[info exists sinks_of($name)]} {
      return $sinks_of($name)
    }
    set sinks_of($name) {}
    set sinks {}
    foreach net $outputs($name) {
      foreach load [net_loads $net] {
        if {![info exists kind($load)]} {
          continue
        }
        if {$kind($load) in {clock gate}} {
          lappend sinks {*}[clock_sinks $load]
        } else {
          lappend sinks $load
        }
      }
    }
    set sinks_of($name) [lsort -unique $sinks]
    return $sinks_of($name)
  }
  # clock cells below any gate that a lane unit claims
  proc mark_gated {name} {
    global kind outputs gated
    foreach net $outputs($name) {
      foreach load [net_loads $net] {
        if {[info exists kind($load)] && $kind($load) eq "clock" && ![info exists gated($load)]} {
          set gated($load) 1
          mark_gated $load
        }
      }
    }
  }
  foreach name $clock_cells {
    if {$kind($name) eq "gate" && [dict exists $unit_of $name] && [string match lane_slot* [dict get $unit_of $name]]} {
      mark_gated $name
    }
  }
  foreach name $clock_cells {
    set slots {}
    foreach sink [clock_sinks $name] {
      if {[regexp {^(lane_slot\[\d+\])\.} $sink -> slot]} {
        lappend slots [string map {[ "" ] ""} $slot]
      } else {
        lappend slots root
      }
    }
    set slots [lsort -unique $slots]
    if {$kind($name) eq "gate" && [dict exists $unit_of $name]} {
      continue
    }
    if {[llength $slots] == 1 && $slots ne "root" && [info exists gated($name)]} {
      dict set unit_of $name $slots.clock_tree
    } elseif {[llength $slots] == 1 && $slots ne "root"} {
      dict set unit_of $name $slots.clock_root
    } else {
      dict set unit_of $name clock_tree
    }
  }
  foreach slot $lanes {
    lappend groups [string map {[ "" ] ""} $slot].clock_tree [string map {[ "" ] ""} $slot].clock_root
  }
  lappend groups clock_tree

  # logic without a name of its own goes with the registers that it feeds, in waves from the
  # registers back, then with the logic that feeds it, and else to other
  proc vote {candidates} {
    set best ""
    set most 0
    foreach group [lsort -unique $candidates] {
      set count [llength [lsearch -all -exact $candidates $group]]
      if {$count > $most} {
        set best $group
        set most $count
      }
    }
    return $best
  }
  set open {}
  foreach name $names {
    if {![dict exists $unit_of $name]} {
      lappend open $name
      set loads_of($name) {}
      foreach net $outputs($name) {
        lappend loads_of($name) {*}[net_loads $net]
      }
      set drivers_of($name) {}
      foreach net $inputs($name) {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers_of($name) [plain [[$iterm getInst] getName]]
          }
        }
      }
    }
  }
  puts "power units: [llength $names] instances, [expr {[llength $names] - [llength $open]}] by name or clock, [llength $open] by their nets"
  foreach direction {loads_of drivers_of} {
    while {[llength $open] > 0} {
      set found {}
      set left {}
      foreach name $open {
        set candidates {}
        foreach other [set ${direction}($name)] {
          if {[dict exists $unit_of $other] && $kind($other) ne "clock"} {
            lappend candidates [dict get $unit_of $other]
          }
        }
        if {[llength $candidates] > 0} {
          lappend found $name [vote $candidates]
        } else {
          lappend left $name
        }
      }
      if {[llength $found] == 0} {
        break
      }
      dict for {name group} $found {
        dict set unit_of $name $group
      }
      set open $left
    }
  }
  lappend groups other
  foreach name $open {
    dict set unit_of $name other
  }
  puts "power units: [llength $open] instances in other"

  set map $::env(REPORTS)/$level.units.map
  set handle [open $map w]
  foreach name [lsort -dictionary [dict keys $unit_of]] {
    puts $handle "[dict get $unit_of $name] $kind($name) $name"
  }
  close $handle

  # every unit must hold an instance
  foreach group $groups {
    set members($group) {}
  }
  dict for {name group} $unit_of {
    lappend members($group) $name
  }
  # other only takes what no unit claims, and may be empty
  set absent {}
  set empty {}
  foreach group $groups {
    if {[llength $members($group)] == 0 && $group ne "other"} {
      lappend empty $group
    }
  }
  if {[llength $empty] > 0} {
    error "no instance in the units [join $empty {, }]"
  }

  set corner [sta::cmd_corner]
  foreach cell [get_cells *] {
    set sta_cell([plain [get_full_name $cell]]) $cell
  }
  proc instance_power {} {
    global kind corner sta_cell
    set power [dict create]
    foreach name [array names kind] {
      if {![info exists sta_cell($name)]} {
        error "the timing tool has no instance $name"
      }
      set values [sta::instance_power $sta_cell($name) $corner]
      if {[llength $values] != 4} {
        error "no power of the instance $name"
      }
      dict set power $name $values
    }
    return $power
  }

  set all_clock_pins {}
  foreach name [array names clock_pins] {
    foreach pin $clock_pins($name) {
      set found [sta::find_pin $pin]
      if {$found eq "NULL" || $found eq ""} {
        error "the timing tool has no pin $pin"
      }
      lappend all_clock_pins $found
    }
  }
  if {[llength $all_clock_pins] == 0} {
    error "no register clock pins on clock nets"
  }
  foreach scope $::env(SCOPES) {
    set report $::env(REPORTS)/$level.[file tail $scope].units.rpt
    read_saif -scope $scope $::env(SAIF)
    report_activity_annotation > $report
    set handle [open $report]
    set annotation [read $handle]
    close $handle
    if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] || $annotated == 0} {
      error "no activity annotated from $::env(SAIF) in $scope"
    }
    set power [instance_power]

    # the registers' clock pins: their share is what their power loses without clock activity;
    # a pin of an ideal clock keeps the clock's activity, so its share cannot be measured
    set_power_activity -pins $all_clock_pins -activity 0 -duty 0.5
    set still [instance_power]
    set_power_activity -pins $all_clock_pins -activity 1 -duty 0.5
    set busy [instance_power]
    read_saif -scope $scope $::env(SAIF)

    set handle [open $report w]
    puts $handle "units $level $scope"
    puts $handle [format "%-26s %6s %12s %12s %12s %12s %12s %12s" unit cells internal_mw switching_mw \
                    leakage_mw total_mw clock_pins_mw macro_mw]
    set fixed_pins 0
    foreach group $groups {
      set sums {0 0 0 0}
      set macro 0
      set cells 0
      set pins 0
      set fixed 0
      foreach name $members($group) {
        set values [dict get $power $name]
        if {$kind($name) eq "macro"} {
          set macro [expr {$macro + [lindex $values 3]}]
          continue
        }
        incr cells
        set sums [lmap a $sums b $values {expr {$a + $b}}]
        if {[info exists clock_pins($name)]} {
          set total [lindex $values 3]
          set without [lindex [dict get $still $name] 3]
          if {$without == $total && [lindex [dict get $busy $name] 3] == $total} {
            incr fixed
          }
          set pins [expr {$pins + $total - $without}]
        }
      }
      incr fixed_pins $fixed
      lassign $sums internal switching leakage total
      if {$fixed > 0} {
        set pins -
      } else {
        set pins [format %.6f [expr {$pins * 1e3}]]
      }
      puts $handle [format "%-26s %6d %12.6f %12.6f %12.6f %12.6f %12s %12.6f" $group $cells \
                      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
                      [expr {$total * 1e3}] $pins [expr {$macro * 1e3}]]
    }
    puts $handle "end of units"

    # macros by master, for the SRAM figures
    puts $handle "macros $level $scope"
    puts $handle [format "%-26s %6s %12s %12s %12s %12s" master count internal_mw switching_mw leakage_mw total_mw]
    foreach master [lsort -unique [lmap name [array names master_of] {set master_of($name)}]] {
      set sums {0 0 0 0}
      set count 0
      foreach name [array names master_of] {
        if {$master_of($name) eq $master} {
          incr count
          set sums [lmap a $sums b [dict get $power $name] {expr {$a + $b}}]
        }
      }
      lassign $sums internal switching leakage total
      puts $handle [format "%-26s %6d %12.6f %12.6f %12.6f %12.6f" $master $count [expr {$internal * 1e3}] \
                      [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
    puts $handle "end of macros"
    if {[llength $absent] > 0} {
      puts $handle "absent units [join $absent { }]"
    }
    puts $handle "registers whose clock pins keep the ideal clock's activity $fixed_pins"
    puts -nonewline $handle $annotation
    close $handle
    report_power -digits 6 >> $report
    puts "power units: $level $scope in [file tail $report]"
  }
} message]} {
  puts "ERROR power units: $message"
  exit 2
}
exit 0
