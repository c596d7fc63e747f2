set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(8.64 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}

# two chains, split at the median x
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set halves [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

# columns walked down and up in turn, so that both ends of a chain lie near the north edge
proc walk {flops column} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
    }
    set order {}
    set down 1
    foreach key [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 2 [dict get $columns $key]]
        if {$down} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set down [expr {!$down}]
    }
    return [lmap flop $order { lindex $flop 0 }]
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
        $pin connect $net
    }
    return $net
}

for {set chain 0} {$chain < 2} {incr chain} {
    set order [walk [lindex $halves $chain] $column]

    # a synchronizer's first stage never drives the scan output
    set last [lindex $order end]
    if {[string match *first_stage* [$last getName]]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $scan_in connect $net
    }
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [output_net $inst]
    }

    # the port was tied low until now
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach pin [$tied getITerms] {
            set driver [$pin getInst]
            if {[string match TIELO* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    utl::info FLW 905 "scan chain $chain: [llength $order] flip-flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
