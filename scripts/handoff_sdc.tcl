# the clock arrival at a register pin, midway between early and late, in ps
proc arrival {pin corner} {
  if {![dict exists $::arrivals $pin $corner]} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set clocks [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
    if {[llength $clocks] != 4} {
      error "no single rising arrival at $pin in the $corner corner"
    }
    lassign $clocks -> clock early late
    dict set ::arrivals $pin $corner [expr {($early + $late) / 2.0}]
  }
  dict get $::arrivals $pin $corner
}

if {[catch {
  set level $::env(LEVEL)
  set mode $::env(MODE)
  set output $::env(OUTPUT)
  set arrivals {}

  # slow and fast libraries, cells first because the SRAM views count in ns
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
      read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
      read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
      read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
      read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    read_liberty -corner $corner $nldm/fakeram_256x64.lib
    read_liberty -corner $corner $nldm/fakeram7_256x32.lib
  }
  if {[info exists ::env(TILE_LIB_SLOW)]} {
    read_liberty -corner slow $::env(TILE_LIB_SLOW)
    read_liberty -corner fast $::env(TILE_LIB_FAST)
  }

  # final layout, its parasitics and the mode's own constraints through the built tree
  source [file dirname [info script]]/read_layout.tcl
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  set raw $output.raw
  write_sdc -digits 4 $raw
  set stream [open $raw]
  set lines [split [read $stream] \n]
  close $stream
  file delete $raw

  # A port delay of the design counts from the clock pin of a register near the mean arrival of the
  # tree. Outside the project that pin is unknown, so each delay is given from the clock port: the
  # pin's arrival is added to an input delay and taken off an output delay. Setup is judged at the
  # slow corner and hold at the fast one, so -max uses the slow arrival and -min the fast.
  set layout $::env(LAYOUT_DEF)
  set layout_sum [lindex [exec sha256sum $layout] 0]
  set commit [exec git rev-parse HEAD]
  if {[exec git status --porcelain --untracked-files=no -- rtl constraints flow] ne ""} {
    append commit " (tree with local changes in rtl, constraints or flow)"
  }
  set written {}

  set references {}
  foreach line $lines {
    if {[string match #* $line] || $line eq ""} continue
    if {[string first -reference_pin $line] < 0} {
      regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
      lappend written $line
      continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
            $line -> command value options pin ports]} {
      error "cannot resolve: $line"
    }
    set sides [lmap side [regexp -all -inline {(?:^| )-(?:max|min)(?= |$)} $options] {string trim $side}]
    regsub -all {(?:^| )-(?:max|min)(?= |$)} $options {} options
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set corner [expr {$side eq "-max" ? "slow" : "fast"}]
      set at [arrival $pin $corner]
      dict set references $pin $corner $at
      set resolved [expr {$command eq "set_input_delay" ? $value + $at : $value - $at}]
      lappend written "$command [format %.4f $resolved] $options $side $ports"
    }
  }
  set header [list "# $level $mode mode, from layout $layout (sha256 $layout_sum), commit $commit"]
  dict for {pin corners} $references {
    dict for {corner at} $corners {
      lappend header "# port delays from the clock port: $corner arrival [format %.1f $at] ps at $pin"
    }
    puts "reference $pin: $corners"
  }

  set stream [open $output w]
  puts $stream [join [concat $header $written] \n]
  close $stream

  # the written file must stand alone and read back
  set stream [open $output]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*source\M} $text]} {
    error "$output sources another file"
  }
  if {[string first -reference_pin $text] >= 0} {
    error "$output keeps a reference pin"
  }
  read_sdc $output
  puts "written $output: [llength [split [string trim $text] \n]] lines, [dict size $references] reference pins"
} message]} {
  puts "ERROR handoff sdc: $message"
  exit 2
}
exit 0
