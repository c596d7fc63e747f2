# The core is the frozen outline. The synthesized area gives the starting utilization, which the
# floorplan check holds to its target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

utl::info FLW 900 [format "cell area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]
