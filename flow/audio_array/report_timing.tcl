source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} else {
  estimate_parasitics -$::env(REPORT_PARASITICS)
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_worst_slack -max -digits 4 > $report
report_tns -max -digits 4 >> $report
report_worst_slack -min -digits 4 >> $report
report_tns -min -digits 4 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -sort_by_slack >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -sort_by_slack >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 2 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 4 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 2 -sort_by_slack -digits 4 >> $report
  report_clock_skew -scenes $corner -digits 4 >> $report
}

# clock arrival at the registers, with the tiles' own tree counted in, and the tile enables
# that must reach each root gate within the cycle
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -to [get_pins u_tile_*/clock_enable] -group_path_count 8 \
    -format end >> $report
  report_checks -path_delay max -scenes $corner -to [get_pins u_tile_0/clock_enable] -format full_clock_expanded \
    -digits 1 >> $report
}

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
