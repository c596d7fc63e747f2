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
    if {$lane == 0} {
        lappend names {*}[ports shift_east_in*] {*}[ports shift_west_out*] shift_west_end
    }
    if {$lane == $lanes - 1} {
        lappend names {*}[ports shift_west_in*] {*}[ports shift_east_out*] shift_east_end
    }
    set_io_pin_constraint -pin_names $names -region top:[microns $x1]-[microns $x2]
    lappend own {*}$names
}

# shared ports anywhere on the north edge
set shared {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $own && $name ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
        lappend shared $name
    }
}
set_io_pin_constraint -pin_names $shared -region top:*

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
