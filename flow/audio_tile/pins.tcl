set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return $names
}

# lane ports above their lane
set lanes [llength [ports sample_in_done*]]
set own {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set coefficient [$block findInst lane_slot\[$lane\].u_lane.u_coefficient_memory.u_macro]
    set state [$block findInst lane_slot\[$lane\].u_lane.u_state_memory.u_macro]
    set x1 [[$coefficient getBBox] xMin]
    set x2 [[$state getBBox] xMax]
    if {$lane == 0} {
        set x1 [$die xMin]
    }
    if {$lane == $lanes - 1} {
        set x2 [$die xMax]
    }

    set names [list sample_in_done\[$lane\] pass_lane_enable\[$lane\]]
    set_io_pin_constraint -pin_names $names -region top:[microns $x1]-[microns $x2]
    lappend own {*}$names
}

# Shift ports packed at the two ends of the edge, eastward links on M3 and westward links on
# M5, each layer at every second track. Bit i sits i pitches from the corner at both ends, so
# the links between two tiles nest and cross the boundary within a few microns of it.
set corner [expr {round($::env(SHIFT_PIN_CLEARANCE_UM) * [$block getDbUnitsPerMicron])}]
set edge_y [microns [$die yMax]]
set shift_groups {
    west M3 {shift_east_in shift_west_end} M5 {shift_west_out}
    east M3 {shift_east_out shift_east_end} M5 {shift_west_in}
}
set shift_span 0.0
foreach {end layer_a names_a layer_b names_b} $shift_groups {
    foreach layer [list $layer_a $layer_b] names [list $names_a $names_b] {
        set pitch [expr {$layer eq "M3" ? 0.072 : 0.096}]
        set size [expr {$layer eq "M3" ? {0.018 0.037} : {0.024 0.084}}]
        set index 0
        foreach base $names {
            foreach name [lsort -dictionary [ports $base*]] {
                if {![regexp "^$base\\\[(\[0-9\]+)\\\]$" $name -> bit]} {
                    set bit 32
                }
                set offset [expr {[microns $corner] + $bit * $pitch}]
                if {$end eq "west"} {
                    set pin_x [expr {[microns [$die xMin]] + $offset}]
                } else {
                    set pin_x [expr {[microns [$die xMax]] - $offset}]
                }
                place_pin -pin_name $name -layer $layer -location [list $pin_x $edge_y] -pin_size $size \
                    -force_to_die_boundary
                lappend own $name
                set shift_span [expr {max($shift_span, $offset)}]
                incr index
            }
        }
        if {$index == 0} {
            error "no shift port for $names"
        }
    }
}
puts "shift ports within [format %.3f $shift_span] um of each corner"

# root clock gate at the middle of the top row, clear of the taps
set top_row ""
foreach row [$block getRows] {
    if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
        set top_row $row
    }
}
set y [lindex [$top_row getOrigin] 1]
set site [[$top_row getSite] getWidth]
set gate [$block findInst u_root_gate.u_cell]
set gate_width [[$gate getMaster] getWidth]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] == $y} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2 / $site * $site}]
for {set step 0} {1} {incr step} {
    set x [expr {$middle + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    set clear 1
    foreach span $taken {
        if {$x < [lindex $span 1] && $x + $gate_width > [lindex $span 0]} {
            set clear 0
        }
    }
    if {$clear} {
        break
    }
}
$gate setOrient [$top_row getOrient]
$gate setLocation $x $y
$gate setPlacementStatus FIRM

# clock pin above it
set x [microns [expr {[[$gate getBBox] xMin] + [[$gate getBBox] xMax]}]]
place_pin -pin_name clk -layer M5 -location [list [expr {$x / 2.0}] [microns [$die yMax]]] \
    -pin_size {0.024 0.24} -force_to_die_boundary

# Shared ports spread evenly between the two shift groups, in bus order, on M3 and M5 in turn.
# Left to the pin placer they packed at the least spacing above the middle lanes, and the
# spine's routing overflowed at that stretch of every tile's edge.
set order {bist_mode scan_mode scan_en scan_in* sample_in_valid sample_in_beat* pass_start pass_slot*
    pass_parity config_valid config_beat* clock_enable reset config_done config_rdata* sample_out_request
    sample_out_lane* sample_out_done sample_out_data* pass_done bist_fail scan_out*}
set shared {}
foreach pattern $order {
    set names [lsort -dictionary [ports $pattern]]
    if {[llength $names] == 0} {
        error "no port matches $pattern"
    }
    foreach name $names {
        if {$name ni $own && $name ne "clk" && $name ni $shared} {
            lappend shared $name
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $own && $name ne "clk" && $name ni $shared && [$bterm getSigType] ni {POWER GROUND}} {
        error "port $name has no place in the shared order"
    }
}

set clock_x [expr {$x / 2.0}]
set gap [expr {$shift_span + 1.0}]
set first [expr {[microns [$die xMin]] + $gap}]
set last [expr {[microns [$die xMax]] - $gap}]
set step [expr {($last - $first) / [llength $shared]}]
set edge [microns [$die yMax]]
set index 0
foreach name $shared {
    set pin_x [expr {$first + ($index + 0.5) * $step}]
    if {$index % 2 == 0 || abs($pin_x - $clock_x) < 0.6} {
        place_pin -pin_name $name -layer M3 -location [list $pin_x $edge] -pin_size {0.018 0.037} -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer M5 -location [list $pin_x $edge] -pin_size {0.024 0.084} -force_to_die_boundary
    }
    incr index
}
puts "[llength $shared] shared ports from [format %.2f $first] to [format %.2f $last] um, [format %.3f $step] um apart"

