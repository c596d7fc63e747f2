# port budgets follow the built tree: time again from the mean clock arrival, then repair
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
repair_timing_helper

# the buffers that repair put in front of the SRAM pins join the pin channel of their SRAM,
# or legalization would push them out of the fence
set block [ord::get_db_block]
set home {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set home $inst $group
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^lane_slot\[(\d+)\]\.u_lane\.u_(coefficient|state)_memory\.u_macro$} $name -> lane]} {
        dict set home $inst [$block findGroup channel_lane$lane]
    } elseif {$name eq "u_sequencer.u_microcode_memory.u_macro"} {
        dict set home $inst [$block findGroup channel_microcode]
    }
}
set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $home $inst] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set groups {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                foreach load [[$pin getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set other [$load getInst]
                        lappend groups [expr {[dict exists $home $other] ? [dict get $home $other] : ""}]
                    }
                }
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
            [lindex $groups 0] addInst $inst
            dict set home $inst [lindex $groups 0]
            incr joined
            set changed 1
        }
    }
}
utl::info FLW 908 "$joined buffers joined the SRAM pin channels"

detailed_placement
