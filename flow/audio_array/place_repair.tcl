# setup repair on the legal placement, so that the clock tree starts from a design that
# meets the period; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
