source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

proc extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# the ECO's own constraints, read once the wires are known; the port loads reach the timer
# only with parasitics read after them
extracted 5_4_eco_before
set ::clock_tree_built 1
read_sdc $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# port registers and their clock pins
proc port_registers {} {
  set found {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -path_group core_clk \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [[get_property $end endpoint] instance]]
    dict set found $name [get_pins $name/CLK]
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -path_group core_clk \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [[get_property $end startpoint] instance]]
    dict set found $name [get_pins $name/CLK]
  }
  return $found
}

# core_clk arrival at every register's clock pin at one corner, midway between early and late
proc clock_arrivals {corner} {
  set found {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "eco: no core_clk arrival at [get_full_name $pin] in '$text'"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $found
}

# clock arrival of each port register against the mean of every register, by corner
proc port_offsets {} {
  set offsets {}
  foreach corner {slow fast} {
    set pins [clock_arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {name clock_pin} [port_registers] {
      dict set offsets $corner $name [expr {[dict get $pins [get_full_name $clock_pin]] - $mean}]
    }
  }
  return $offsets
}

proc report_figures {stage} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  dict for {corner offsets} [port_offsets] {
    set values [dict values $offsets]
    puts [format "eco: %s port registers at %s from %.1f to %.1f ps of the mean" $stage $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -path_group core_clk \
                 -group_path_count 10 -endpoint_path_count 1] {
    puts [format "eco: %s port hold %.1f ps at %s" $stage [get_property $end slack] \
            [get_full_name [get_property $end endpoint]]]
  }
}

report_figures before
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# the mean location of some pins, in microns
proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$::block findInst [get_full_name [$pin instance]]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]
}

# Leaf nets that the tree clocks early, a quarter of the registers, get a buffer after their
# driver. That raises the mean towards the late port registers, which neither a larger leaf
# buffer nor a leaf of their own brought nearer it.
set pins [clock_arrivals slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
set leaves {}
dict for {pin time} $pins {
  dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] [expr {$time - $mean}]
}
set count 0
dict for {net offsets} $leaves {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset >= -$::env(ECO_LEAF_SPREAD_PS)} continue
  set driver [$block findInst [get_full_name [get_cells -of_objects \
    [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]]
  lassign [$driver getLocation] x y
  incr count
  insert_buffer -net $net -buffer_cell $::env(ECO_CLOCK_BUFFER) -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_leaf_$count -net_name eco_leaf_net_$count
  puts [format "eco: %s (%d registers, %.1f ps) behind eco_leaf_%d" $net [llength $offsets] $offset $count]
}

# Port registers still clocked early get a buffer ahead of their clock pins, one for each
# leaf net, placed among them.
set limit $::env(ECO_PORT_SPREAD_PS)
set early {}
dict for {name offset} [dict get [port_offsets] slow] {
  if {$offset < -$limit} {
    set clock_pin [get_pins $name/CLK]
    dict lappend early [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
}
dict for {net pins} $early {
  incr count
  insert_buffer -load_pins $pins -buffer_cell $::env(ECO_CLOCK_BUFFER) -location [centre $pins] \
    -buffer_name eco_clock_$count -net_name eco_clock_net_$count
  puts "eco: [llength $pins] port registers of $net behind eco_clock_$count"
}

# slew on the extracted wires, where detailed routing has lengthened a long net
repair_design -slew_margin 10

# hold against the flat reference, then setup, with no buffer taken out and no pin swapped,
# so that every changed net belongs to a new, moved or resized cell
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -skip_remap -skip_last_gasp -verbose

# only new and resized cells move
set unchanged {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend unchanged $instance
  }
}
detailed_placement
foreach instance $unchanged {
  $instance setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a new, moved or resized cell are routed again
set nets {}
set changed 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [list [[$instance getMaster] getName] {*}[$instance getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

extracted 5_4_eco_after
report_figures after

# fill, as the flow does after routing
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
