# the top routes over the SRAM row on M6, so the tile keeps its signals off M6 there; the
# supply straps stay
set block [ord::get_db_block]
set die [$block getDieArea]
set top [$die yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
}
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] [$die yMin] [$die xMax] $top
utl::info FLW 907 "M6 kept free of signals up to y = [expr {$top / double([$block getDbUnitsPerMicron])}] um"
