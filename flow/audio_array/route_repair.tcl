# setup and hold on the global routes; the routes of the nets that change follow
estimate_parasitics -global_routing
global_route -start_incremental

# Slew is repaired on the global routes too: the enables of the read-back chains' far stages
# run about 150 um along the spine from one gate, and the placement estimate read them as met.
repair_design -slew_margin 10

# Hold buffers went onto the read-back paths from the far tiles, which the setup pass had
# left just met, and took them 80 ps short. Setup is therefore repaired with a margin first
# and once more after hold.
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
repair_timing -hold -setup_margin 20 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

detailed_placement
global_route -end_incremental
