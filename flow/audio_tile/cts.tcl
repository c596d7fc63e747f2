# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own at its clock pin, in place of a leaf buffer: it is fed from
# the net ahead of the leaf buffer of the root gate's tree that lies nearest. Straight on a leaf,
# two SRAM pins (25 fF each) and the long wire down the pin channel left 69 register clock pins
# over the 60 ps slew limit.
set block [ord::get_db_block]
set root [[[$block findInst u_root_gate.u_cell] findITerm GCLK] getNet]
set leaves {}
set nets [list $root]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set master [[$pin getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [[$pin getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[string match SDFH* [$master getName]]} {
            set leaf 1
        }
    }
    if {$leaf} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lassign [$pin getAvgXY] found x y
                lappend leaves [list [[[$pin getInst] findITerm A] getNet] $x $y]
            }
        }
    }
}
# The SRAMs launch the tile's slowest paths (reads into the multipliers), and their clock
# pins sit a buffer behind a leaf. Each SRAM buffer is fed sram_levels_up buffer levels above
# the leaf net, so the SRAMs are clocked ahead of the registers they launch into (useful skew);
# the paths into the SRAMs, with far more margin, give up as much.
set sram_levels_up 3
proc feeding_net {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach pin $::sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_net $best
    set best [feeding_net $best $sram_levels_up]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 910 [format "[[$pin getInst] getName] clocked from [$best getName], above leaf net [$leaf_net getName] %.1f um away" \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect
estimate_parasitics -placement

# port budgets follow the built tree: time again from the mean clock arrival, then repair
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
repair_timing_helper

# the buffers that repair put in front of the SRAM pins join the pin channel of their SRAM,
# or legalization would push them out of the fence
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
