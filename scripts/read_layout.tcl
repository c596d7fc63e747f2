set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
if {![file readable $::env(LAYOUT_DEF)]} {
  error "cannot read $::env(LAYOUT_DEF)"
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$::env(LAYOUT_DEF) holds no instances"
}

# taps, fill and decaps are left out of the counts
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match TAPCELL* [$master getName]]}
}
