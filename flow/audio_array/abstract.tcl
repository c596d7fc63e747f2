# one corner a session, from the final layout with its extracted wires
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# timing view from the SDC without driving cells, through the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/audio_array_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef $::env(RESULTS_DIR)/audio_array.lef
}
