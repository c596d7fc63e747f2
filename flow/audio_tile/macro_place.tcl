set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set channel [expr {round($::env(SRAM_PIN_CHANNEL) * $dbu)}]
set gap [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

proc find_sram {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        utl::error FLW 901 "no $master instance named $name"
    }
    return $inst
}

# row members in lane order, microcode in the middle
set names [lmap inst [$block getInsts] { string map {\\ ""} [$inst getName] }]
set lanes [llength [lsearch -all -glob $names {lane_slot\[*\].u_lane.u_coefficient_memory.u_macro}]]
set row {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend row [list [find_sram u_sequencer.u_microcode_memory.u_macro fakeram_256x64] R0 microcode]
    }
    lappend row [list [find_sram lane_slot\[$lane\].u_lane.u_coefficient_memory.u_macro fakeram_256x64] MY lane$lane]
    lappend row [list [find_sram lane_slot\[$lane\].u_lane.u_state_memory.u_macro fakeram7_256x32] R0 lane$lane]
}

# pins are on the west edge in R0: a coefficient memory is mirrored to face its state memory
# across the lane's channel, and the microcode memory faces a channel of its own. A mirrored
# memory that follows another one keeps a gap, because their edge shapes abutted at 10 to 20 nm
# and broke metal spacing on M1 to M4.
set width 0
foreach member $row {
    lassign $member inst orient
    if {$orient eq "R0"} {
        incr width $channel
    } elseif {$member ne [lindex $row 0]} {
        incr width [expr {$gap + $site}]
    }
    incr width [[$inst getMaster] getWidth]
}
set x [expr {[$core xMin] + ([$core dx] - $width) / 2 / $site * $site}]
set y [$core yMin]
set ::sram_channels {}
foreach member $row {
    lassign $member inst orient owner
    if {$orient eq "R0"} {
        lappend ::sram_channels [list $owner $x [expr {$x + $channel}] $y [expr {$y + [[$inst getMaster] getHeight]}]]
        incr x $channel
    } elseif {$member ne [lindex $row 0]} {
        incr x $gap
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {($x + [[$inst getMaster] getWidth] + $site - 1) / $site * $site}]
}

# pin channels hold the collars; hold buffers join them later
foreach entry $::sram_channels {
    lassign $entry owner x1 x2 y1 y2
    set region [odb::dbRegion_create $block channel_$owner]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region channel_$owner]
    if {$owner eq "microcode"} {
        set prefixes {u_sequencer.u_microcode_memory.}
    } else {
        set lane [string range $owner 4 end]
        set prefixes [list lane_slot\[$lane\].u_lane.u_coefficient_memory. lane_slot\[$lane\].u_lane.u_state_memory.]
    }
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0 && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
            }
        }
    }
    utl::info FLW 902 "channel $owner holds [llength [$group getInsts]] collar cells"
}
