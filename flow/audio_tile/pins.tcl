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

# Shift ports at the two ends of the edge, so that a link to the next tile crosses only the
# channel between them and takes no spine tracks beside the tiles. 65 pins 0.5 um apart on
# each of two layers need 16.25 um, and the corner takes one slot more.
set end_width [expr {round($::env(SHIFT_PIN_SPAN_UM) * [$block getDbUnitsPerMicron])}]
set west_end [list {*}[ports shift_east_in*] {*}[ports shift_west_out*] shift_west_end]
set east_end [list {*}[ports shift_west_in*] {*}[ports shift_east_out*] shift_east_end]
set_io_pin_constraint -pin_names $west_end -region top:[microns [$die xMin]]-[microns [expr {[$die xMin] + $end_width}]]
set_io_pin_constraint -pin_names $east_end -region top:[microns [expr {[$die xMax] - $end_width}]]-[microns [$die xMax]]
lappend own {*}$west_end {*}$east_end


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
set order {bist_mode bist_valid bist_write bist_data bist_clear bist_address* bist_fail* scan_mode scan_en
    scan_in* sample_in_valid sample_in_lane* sample_in_slot* sample_in_parity sample_in_data* pass_start
    pass_slot* pass_parity config_valid config_write config_broadcast config_high config_memory*
    config_lane* config_address* config_wdata* clock_enable reset config_done config_rdata*
    sample_out_request sample_out_lane* sample_out_done sample_out_data* pass_done scan_out*}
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
set gap [expr {$::env(SHIFT_PIN_SPAN_UM) + 1.0}]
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

