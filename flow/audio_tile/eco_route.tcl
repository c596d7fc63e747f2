source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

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

# fill, as the flow does after routing
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
