# one corner a session, from the final layout with its extracted wires
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# timing view from the SDC without driving cells, through the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/audio_tile_$view_corner.lib

# the top routes over the SRAM row on M6 between the supply straps, so the signal blockage
# there is dropped and every other layer is closed over the whole die
if {$view_corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            set band [$obstruction getBBox]
            set band_top [$band yMax]
            odb::dbObstruction_destroy $obstruction
        }
    }
    set tech [ord::get_db_tech]
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $band_top [$die xMax] [$die yMax]
    write_abstract_lef $::env(RESULTS_DIR)/audio_tile.lef
}
