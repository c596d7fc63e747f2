if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libraries [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2*.lib.gz \
                   $platform/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_220123.lib]
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
  if {[info exists ::env(EXTRA_LIB)]} {
    lappend libraries {*}$::env(EXTRA_LIB)
  }
  foreach library $libraries {
    read_liberty $library
  }
  source [file dirname [info script]]/read_layout.tcl
  read_sdc $::env(SDC)

  # extracted parasitics where the layout has them, else the flow's estimate from placement
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    source $::env(LAYER_PARASITICS)
    estimate_parasitics -placement
  }

  set level $::env(LEVEL)
  foreach scope $::env(SCOPES) {
    set report $::env(REPORTS)/$level.[file tail $scope].rpt
    read_saif -scope $scope $::env(SAIF)
    report_activity_annotation > $report
    report_power -digits 6 >> $report
    puts "power: $level $scope in [file tail $report]"
  }
} message]} {
  puts "ERROR power: $message"
  exit 2
}
exit 0
