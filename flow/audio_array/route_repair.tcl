# setup and hold on the global routes; the routes of the nets that change follow
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
