tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# the narrow rows of the pin channels and beside the SRAM row can be left bare: give every
# row a tap at each end and at least every 25 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$master getWidth]
set step [expr {round(25 * $dbu)}]

set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set inside {}
    if {[dict exists $taps $y]} {
        foreach x [dict get $taps $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend inside $x
            }
        }
    }
    if {[llength $inside]} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set last [expr {([$box xMax] - $tap_width - [$box xMin]) / $site_width * $site_width + [$box xMin]}]
    set places [list [$box xMin]]
    for {set x [expr {[$box xMin] + $step}]} {$x < $last} {incr x $step} {
        lappend places [expr {($x - [$box xMin]) / $site_width * $site_width + [$box xMin]}]
    }
    if {$last > [$box xMin]} {
        lappend places $last
    }
    foreach x $places {
        set tap [odb::dbInst_create $block $master TAP_[$row getName]_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
        incr added
    }
}
utl::info FLW 906 "$added taps added in rows that had none"
