source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the placed database, or a DEF in its place
if {[env_var_exists_and_non_empty CHECK_DEF]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
}

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

# names in the constraints
# each pattern of a query is looked up on its own, so that one that matches nothing is seen even
# where the others of its list match; queries with -quiet are the SDC's own business
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        set quiet 0
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {$word eq "-quiet"} {
                set quiet 1
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {!$quiet} {
            foreach pattern $patterns {
                if {![llength [::checked_QUERY {*}$options -quiet $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return [::checked_QUERY {*}$args]
    }]
}

set mode [file rootname [file tail $::env(CHECK_SDC)]]
read_sdc $::env(CHECK_SDC)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}
foreach name $unmatched {
    fail "$mode: no object matches $name"
}

# unconstrained endpoints
# pins that case analysis holds constant have nothing to time and are left out
proc constant {pin} {
    utl::redirectStringBegin
    report_constant $pin
    set text [utl::redirectStringEnd]
    return [regexp {\s[01]\s*$} [lindex [split [string trim $text] \n] 0]]
}
set endpoint_report $::env(REPORTS_DIR)/3_checks_$mode.rpt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set channel [open $endpoint_report]
set loose {}
set held 0
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $object] && [constant $object]} {
        incr held
    } else {
        lappend loose $name
    }
}
close $channel
foreach name [lrange $loose 0 19] {
    fail "$mode: unconstrained endpoint $name"
}
if {[llength $loose] > 20} {
    fail "$mode: [expr {[llength $loose] - 20}] more unconstrained endpoints"
}
puts "$mode: [llength $loose] unconstrained endpoints, $held held constant"

if {![env_var_equals CHECK_LAYOUT 1]} {
    if {$failures} {
        puts "tile checks, $mode: $failures failed"
        exit 1
    }
    puts "tile checks, $mode: passed"
    exit
}

# cells and macros
set placement_report $::env(REPORTS_DIR)/3_check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    fail "check_placement: $message"
}

set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid at ($x, $y)"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros"

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_supplies < 20} {
                fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 20} {
    fail "[expr {$open_supplies - 20}] more supply pins off their nets"
}

if {$failures} {
    puts "tile checks, $mode and layout: $failures failed"
    exit 1
}
puts "tile checks, $mode and layout: passed"
