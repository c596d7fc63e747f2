proc figure {name value} {
  puts "FIGURE ${::prefix}_$name $value"
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "$what is '$value', not a time"
  }
  return $value
}

# the value that a one-line report prints after its label
proc reported {label command} {
  with_output_to_variable text $command
  set text [string trim $text]
  if {![regexp "^$label (\\S+)\$" $text -> value]} {
    error "cannot read '$text' from $command"
  }
  number $value $label
}

# the level that holds a pin: the tile instance, else the level timed
proc holder {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return $::home
}

proc label {holder} {
  string map {u_ {}} $holder
}

proc slack_of {end} {
  format %.1f [number [get_property $end slack] slack]
}

if {[catch {
  set level $::env(FLAT_LEVEL)
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set check $::env(FLAT_CHECK)
  set reports $::env(FLAT_REPORTS)
  if {$level ni {flat tile} || $corner ni {SS FF} || $check ni {timing arrivals}} {
    error "level '$level', corner '$corner' or check '$check' is unknown"
  }
  set tiles {}
  set home tile
  if {$level eq "flat"} {
    set tiles $::env(FLAT_TILES)
    set home top
  }
  if {$check eq "timing"} {
    set prefix ${level}_${mode}_[string tolower $corner]
  } else {
    set prefix ${level}_[string tolower $corner]
  }
  set base $reports/$check.$mode.$corner
  file mkdir $reports

  # libraries of the corner, cells first because the SRAM views count in ns
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $nldm/fakeram_256x64.lib
  read_liberty $nldm/fakeram7_256x32.lib

  # netlists
  set inputs [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF)]
  if {$level eq "flat"} {
    lappend inputs $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
  }
  foreach file $inputs {
    if {![file readable $file]} {
      error "cannot read '$file'"
    }
    puts "input $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  if {$level eq "flat"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
    set design audio_array
  } else {
    set design audio_tile
  }
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link: some instance has no Liberty cell or module"
  }
  foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "audio_tile"} {
      error "$tile is no audio_tile instance of $design"
    }
  }
  puts "linked $design: [llength [get_cells -hierarchical *]] instances"

  # root clock gates and shift links, found before case analysis can hide a path
  set gates {}
  if {$level eq "flat"} {
    set enables [lmap tile $tiles { get_pins $tile/clock_enable }]
  } else {
    set enables [get_ports clock_enable]
  }
  foreach pin $enables {
    set found {}
    foreach end [find_timing_paths -through $pin -unconstrained -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      set endpoint [get_property $end endpoint]
      if {[get_property [$endpoint instance] is_clock_gate]} {
        lappend found $endpoint
      }
    }
    if {[llength $found] != 1} {
      error "[get_full_name $pin] reaches [llength $found] clock gate enables, not one"
    }
    dict set gates [holder [get_full_name $pin]] [lindex $found 0]
  }
  set links {}
  foreach tile $tiles {
    foreach direction {east west} {
      set pins [get_pins -quiet $tile/shift_${direction}_out*]
      if {![llength $pins]} {
        error "$tile has no shift_${direction}_out pins"
      }
      set outputs {}
      foreach pin $pins {
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
          lappend outputs $pin
        }
      }
      if {![llength $outputs]} continue
      foreach end [find_timing_paths -through $outputs -unconstrained -path_delay max \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set target [holder [get_full_name [get_property $end endpoint]]]
        if {$target ni [list $home $tile]} {
          dict set links [list $tile $target] $direction
        }
      }
    }
  }
  if {$level eq "flat" && ![dict size $links]} {
    error "no shift link between the tiles"
  }

  # parasitics, every tile copy from the same file under its own instance
  if {$level eq "flat"} {
    set own_spef $::env(FLAT_TOP_SPEF)
    read_spef $own_spef
    foreach path $::env(FLAT_TILE_SPEF_PATHS) {
      read_spef -path $path $::env(FLAT_TILE_SPEF)
    }
  } else {
    set own_spef $::env(FLAT_TILE_SPEF)
    read_spef $own_spef
  }

  # constraints, timed on the built tree
  # Flat, the port budgets count from the mean clock arrival over every register, the tiles'
  # included, where sign-off counts the top's own registers alone. The two means are 24 ps
  # apart at SS, so port paths here differ from sign-off's by that much.
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
    # a clock defined anew keeps its uncertainty, port delays and exceptions
    create_clock -name core_clk -period $::env(FLAT_CORE_PERIOD) [get_ports clk]
    puts "core_clk period set to $::env(FLAT_CORE_PERIOD)"
  }
  set_propagated_clock [all_clocks]

  # on-chip variation, and the SRAMs' corner factors: the tile's own derates file
  source constraints/audio_tile/derates.sdc

  # The port loads of the SDC reach the timer only when the parasitics of their nets are read
  # after them, so the level's own file is read once more.
  read_spef $own_spef

  # every driver annotated
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the annotation report:\n$annotation"
  }
  # A driver with no load has no wire, so extraction writes no parasitics for it. An output
  # that the netlist leaves unconnected (a full adder's unused sum or carry) has no net at all.
  set dangling 0
  set where {}
  foreach line [lrange [split $annotation \n] 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]
          || ([llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]])} {
        incr dangling
        continue
      }
    }
    # an input port that nothing reads (s_axis_tlast)
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        incr dangling
        continue
      }
    }
    dict incr where [holder $name]
  }
  figure unloaded_drivers $dangling
  figure unannotated_drivers [expr {$unannotated + $partial - $dangling}]
  if {$unannotated + $partial > $dangling} {
    error "[expr {$unannotated - $dangling}] loaded drivers without parasitics and $partial in part, by level: $where"
  }

  set status 0
  if {$check eq "timing"} {
    # setup and hold of the whole design
    foreach side {max min} name {setup hold} {
      set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
      set endpoints [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
      if {![llength $endpoints]} {
        error "$mode has no timed $name endpoint at $corner"
      }
      set worst [reported "worst slack $side" [list report_worst_slack -$side -digits 1]]
      set total [reported "tns $side" [list report_tns -$side -digits 1]]
      figure ${name}_endpoints [llength $endpoints]
      figure ${name}_wns_ps $worst
      figure ${name}_tns_ps $total
      if {$worst < 0} {
        puts "MISS $prefix $name worst slack $worst ps, total $total ps"
        set status 1
      }
      report_checks -path_delay $side -group_path_count 20 -format end > $base.$name.rpt
      report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $base.$name.rpt
    }

    # root clock enables, from the scheduler to the gate at each tile's clock pin
    dict for {holder gate} $gates {
      foreach side {max min} name {setup hold} {
        set end [find_timing_paths -to $gate -path_delay $side -group_path_count 1]
        if {![llength $end]} {
          error "no $name check at [get_full_name $gate] in $mode"
        }
        set slack [slack_of $end]
        figure enable_[label $holder]_${name}_ps $slack
        puts "path enable $name [get_full_name [get_property $end startpoint]] -> [get_full_name $gate] $slack"
        if {$slack < 0} {
          puts "MISS $prefix enable of $holder $name slack $slack ps"
          set status 1
        }
      }
      report_checks -to $gate -path_delay min_max -format full_clock_expanded -digits 1 >> $base.enables.rpt
    }

    # Shift links, from a register in one tile to a register in its neighbour. With the shift ports
    # at the tile ends a link is one net, whose two tile pins are one pin of the flat netlist, so the
    # paths are found through the sending tile's pins and their end is held to the receiving tile.
    dict for {pair direction} $links {
      lassign $pair tile target
      set outputs [get_pins $tile/shift_${direction}_out*]
      foreach side {max min} name {setup hold} {
        set end [find_timing_paths -through $outputs -path_delay $side -group_path_count 1]
        if {![llength $end]} {
          error "the shift link from $tile to $target has no $name check in $mode"
        }
        set slack [slack_of $end]
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        if {[holder $start] ne $tile || [holder $stop] ne $target} {
          error "the shift link from $tile to $target runs from $start to $stop"
        }
        figure shift_[label $tile]_to_[label $target]_${name}_ps $slack
        puts "path shift $name $start -> $stop $slack"
        if {$slack < 0} {
          puts "MISS $prefix shift from $tile to $target $name slack $slack ps"
          set status 1
        }
      }
      report_checks -through $outputs -path_delay min_max -digits 1 >> $base.shift.rpt
    }
    if {$level eq "flat"} {
      figure shift_links [dict size $links]
    }
  } else {
    # core_clk arrival at every register and SRAM, midway between early and late
    set groups {}
    set registers {}
    set own {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set early [number [get_property $pin arrival_min_rise] "early arrival at $name"]
      set late [number [get_property $pin arrival_max_rise] "late arrival at $name"]
      set arrival [expr {($early + $late) / 2}]
      set holder [holder $name]
      set group [label $holder]
      dict lappend groups $group $arrival
      if {$holder ne $home} {
        dict lappend groups tiles $arrival
      }
      dict lappend groups all $arrival
      set instance [$pin instance]
      if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        dict lappend groups ${group}_sram $arrival
        continue
      }
      dict set registers [get_full_name $instance] $arrival
      if {$holder eq $home} {
        dict set own [get_full_name $instance] $arrival
      }
    }
    if {![dict size $own]} {
      error "core_clk reaches no register of the $level"
    }
    set names [lsort -dictionary [dict keys $groups]]
    foreach group [concat [lsearch -all -inline -not -regexp $names {^(tiles|all)$}] tiles all] {
      if {![dict exists $groups $group]} continue
      set values [dict get $groups $group]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      figure arrival_${group}_pins [llength $values]
      figure arrival_${group}_min_ps [format %.1f $least]
      figure arrival_${group}_max_ps [format %.1f $most]
      figure arrival_${group}_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      figure arrival_${group}_skew_ps [format %.1f [expr {$most - $least}]]
    }

    # registers on the level's port paths, against the mean of the level's own registers
    set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    set on_ports {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -path_group core_clk \
                   -group_path_count 100000000 -endpoint_path_count 1] {
      dict set on_ports [get_full_name [[get_property $end endpoint] instance]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -path_group core_clk \
                   -group_path_count 100000000 -endpoint_path_count 1] {
      dict set on_ports [get_full_name [[get_property $end startpoint] instance]] 1
    }
    set offsets {}
    foreach instance [dict keys $on_ports] {
      if {[dict exists $registers $instance]} {
        lappend offsets [list [expr {abs([dict get $registers $instance] - $mean)}] $instance]
      }
    }
    if {![llength $offsets]} {
      error "no register is on a core_clk port path of the $level"
    }
    lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] offset farthest
    set limit $::env(FLAT_PORT_SPREAD_PS)
    figure port_registers [llength $offsets]
    figure port_mean_ps [format %.1f $mean]
    figure port_offset_ps [format %.1f $offset]
    puts "port register farthest from the mean: $farthest"
    if {$offset > $limit} {
      puts "MISS $prefix port register $farthest is [format %.1f $offset] ps from the mean, over $limit ps"
      set status 1
    }
    report_clock_latency -digits 1 > $base.latency.rpt
    report_clock_skew -digits 1 >> $base.latency.rpt
  }
} message]} {
  puts "ERROR flat timing: $message"
  puts "VERDICT not judged"
  exit 2
}
puts "VERDICT [expr {$status ? "missed" : "met"}]"
exit $status
