# port budgets follow the built tree: time again from the mean clock arrival, then repair
set ::clock_tree_built 1
source $::env(AUDIO_ARRAY_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
