# The stage runs with the fast corner alone (CORNERS=fast), so that each mode's port budgets
# count from that corner's mean clock arrival, as at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# routed wires of every mode
set spef $::env(RESULTS_DIR)/5_4_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set modes {func shift bist}
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    source $::env(TILE_ROOT)/constraints/audio_tile/$mode.sdc
    set_propagated_clock [all_clocks]
}

# hold buffers
# Hold was last repaired at global route, where the wires behind the input buffers were taken
# slower than they route, so short port paths lost most of their margin. Each path under the
# target gets a buffer in front of its first gate after the input buffer, or in front of the
# register where it starts at a register, so that only paths from that port are delayed. Nets
# that are new have no wires yet and are timed without them, which can only add buffers.
# Sign-off needs 13 ps. It sets via resistances of its own before it extracts, and read these
# paths up to 2.2 ps off this extraction, either way, so the target here is 2 ps higher.
set hold_target 15
set hold_cell BUFx2_ASAP7_75t_R
proc hold_misses {} {
    set misses {}
    foreach mode $::modes {
        set_mode $mode
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::hold_target] {
            set inputs {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
                    lappend inputs [get_full_name $pin]
                }
            }
            if {[get_property [get_property $path startpoint] is_port] && [llength $inputs] > 2} {
                set name [lindex $inputs 1]
            } else {
                set name [lindex $inputs end]
            }
            set slack [get_property $path slack]
            if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
                dict set misses $name $slack
            }
        }
    }
    return $misses
}

global_route -start_incremental
set hold_buffers {}
set hold_nets {}
for {set round 1} {$round <= 3} {incr round} {
    set misses [hold_misses]
    puts "eco: hold round $round, [dict size $misses] pins under $hold_target ps"
    if {![dict size $misses]} {
        break
    }
    set scale [$block getDbUnitsPerMicron]
    dict for {name slack} $misses {
        set load [$block findITerm $name]
        lassign [$load getAvgXY] found x y
        lappend hold_nets [[$load getNet] getName]
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
            -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
            -buffer_name hold_eco -net_name hold_eco
        set driver [[[$load getNet] getFirstOutput] getInst]
        lappend hold_buffers $driver
        puts [format "eco: %s at %.2f ps gets %s" $name $slack [$driver getName]]
    }
}
puts "eco: [llength $hold_buffers] hold buffers ($hold_cell)"

# legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $hold_buffers} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# reroute the nets that the buffers cut
foreach name [lsort -unique $hold_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_route.rpt -verbose 1

# markers that name a signal net
# The checker also lists shorts between the M6 straps and the blockage over the SRAM row. These
# name only a supply net and the router does not count them, so they are left alone here.
proc read_markers {report} {
    set markers {}
    set entries 0
    set boxes 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr entries
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source [split [string trim $sources]] {
                if {![regexp {^net:(.+)$} $source -> name]} {
                    continue
                }
                set net [$::block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+), ([-0-9.]+)\s*\) - \(\s*([-0-9.]+), ([-0-9.]+)\s*\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            incr boxes
            if {[llength $nets]} {
                lappend markers [list $nets $x0 $y0 $x1 $y1 $layer]
            }
        }
    }
    close $channel
    if {$boxes != $entries} {
        error "eco: $report has $entries markers, of which $boxes could be read"
    }
    return $markers
}

set report $::env(REPORTS_DIR)/5_4_eco_before.rpt
drt::check_drc -output_file $report
set markers [read_markers $report]
puts "eco: [llength $markers] markers on signal nets before the ECO"

# rip-up and reroute
# Each round reroutes the nets that the last check names. The router's own report is read as
# well, since opens are listed there and not by the checker. A later round takes in neighbours
# that the new wires have run into.
set round 0
while {[llength $markers] && $round < 3} {
    incr round
    set nets {}
    foreach marker $markers {
        lappend nets {*}[lindex $marker 0]
    }
    set nets [lsort -unique $nets]
    puts "eco: round $round reroutes [llength $nets] nets: [join $nets { }]"

    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    set route_report $::env(REPORTS_DIR)/5_4_eco_route.rpt
    detailed_route -output_drc $route_report -verbose 1

    set report $::env(REPORTS_DIR)/5_4_eco_after.rpt
    drt::check_drc -output_file $report
    set markers [concat [read_markers $report] [read_markers $route_report]]
    puts "eco: [llength $markers] markers on signal nets after round $round"
}

if {[llength $markers]} {
    error "eco: [llength $markers] markers left after $round rounds"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# hold on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
foreach mode $modes {
    set_mode $mode
    puts "eco: $mode"
    report_worst_slack -min -digits 2
}

# fill, as the flow does after routing
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
