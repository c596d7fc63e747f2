# core from the synthesized area at the target utilization and aspect, snapped to
# whole sites and pairs of rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

utl::info FLW 900 [format "cell area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]
