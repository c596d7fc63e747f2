# usage: tclsh tile_placeholder.tcl PACKAGE OUTPUT_DIR WIDTH HEIGHT
lassign $argv package output_dir width height

set channel [open $package]
set text [read $channel]
close $channel
if {![regexp {localparam\s+int\s+LANES\s*=\s*([0-9]+)} $text -> lanes]} {
  error "no LANES in $package"
}

set period 1111
set outside_share 0.6
set inside [expr {round($period * (1.0 - $outside_share))}]

# name direction width kind
set ports [subst -nocommands {
  clk                in  1  clock
  reset              in  1  data
  clock_enable       in  1  data
  scan_mode          in  1  static
  scan_en            in  1  static
  scan_in            in  2  data
  scan_out           out 2  data
  shift_west_end     in  1  static
  shift_east_end     in  1  static
  shift_east_in      in  32 data
  shift_east_out     out 32 data
  shift_west_in      in  32 data
  shift_west_out     out 32 data
  pass_start         in  1  data
  pass_slot          in  4  data
  pass_parity        in  1  data
  pass_lane_enable   in  $lanes data
  pass_done          out 1  data
  sample_in_valid    in  1  data
  sample_in_beat     in  20 data
  sample_in_done     out $lanes data
  sample_out_request in  1  data
  sample_out_lane    in  2  data
  sample_out_done    out 1  data
  sample_out_data    out 8  data
  config_valid       in  1  data
  config_beat        in  12 data
  config_done        out 1  data
  config_rdata       out 8  data
  bist_mode          in  1  static
  bist_fail          out 1  data
}]

proc bits {name count} {
  if {$count == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

# pin order along the north edge, west to east
set west_group {}
set middle_group {}
set east_group {}
foreach {name direction count kind} $ports {
  switch -glob $name {
    shift_east_in - shift_west_out { lappend west_group {*}[bits $name $count] }
    shift_east_out - shift_west_in { lappend east_group {*}[bits $name $count] }
    clk { }
    default { lappend middle_group {*}[bits $name $count] }
  }
}

set m5_pitch 0.048
set m5_offset 0.012
set pin_step [expr {4 * $m5_pitch}]
set pin_depth 0.4
set pin_half 0.012
set locations {}

proc track_x {x} {
  global m5_pitch m5_offset
  format %.3f [expr {[on_grid [expr {$x - $m5_offset}] $m5_pitch] + $m5_offset}]
}

set x 2.0
foreach pin $west_group {
  dict set locations $pin [track_x $x]
  set x [expr {$x + $pin_step}]
}
set x [expr {$width - 2.0 - $pin_step * [llength $east_group]}]
foreach pin $east_group {
  dict set locations $pin [track_x $x]
  set x [expr {$x + $pin_step}]
}
dict set locations clk [track_x [expr {$width / 2.0}]]
set half [expr {[llength $middle_group] / 2}]
set x [expr {$width / 2.0 - $pin_step * ($half + 2)}]
foreach pin [lrange $middle_group 0 [expr {$half - 1}]] {
  dict set locations $pin [track_x $x]
  set x [expr {$x + $pin_step}]
}
set x [expr {$width / 2.0 + $pin_step * 3}]
foreach pin [lrange $middle_group $half end] {
  dict set locations $pin [track_x $x]
  set x [expr {$x + $pin_step}]
}

file mkdir $output_dir

# abstract
set lef [open [file join $output_dir audio_tile.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO audio_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN audio_tile 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
foreach {name direction count kind} $ports {
  set use [expr {$kind eq "clock" ? "CLOCK" : "SIGNAL"}]
  set lef_direction [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
  foreach pin [bits $name $count] {
    set px [dict get $locations $pin]
    set x0 [format %.3f [expr {$px - $pin_half}]]
    set x1 [format %.3f [expr {$px + $pin_half}]]
    set y0 [format %.3f [expr {$height - $pin_depth}]]
    puts $lef "  PIN $pin\n    DIRECTION $lef_direction ;\n    USE $use ;"
    puts $lef "    PORT\n      LAYER M5 ;\n        RECT $x0 $y0 $x1 $height ;\n    END\n  END $pin"
  }
}

# supply straps on M6: a pair every 5.4 um over the logic, sparse over the memory band
set band_top 44.0
set strap_width 0.288
foreach net {VDD VSS} use {POWER GROUND} shift {0.0 2.7} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y [expr {$band_top + 1.0 + $shift}]} {$y < $height - 1.5} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
  }
  for {set y [expr {4.0 + $shift}]} {$y < $band_top - 1.0} {set y [expr {$y + 10.8}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
  }
  puts $lef "    END\n  END $net"
}

set keep [expr {$height - $pin_depth - 0.2}]
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 0.000 $width $keep ;"
puts $lef "    LAYER M6 ;\n      RECT 0.000 $band_top $width $keep ;"
puts $lef "  END\nEND audio_tile\n\nEND LIBRARY"
close $lef

# timing view, slow corner, with the tile's share of every port path
set lib [open [file join $output_dir audio_tile.lib] w]
puts $lib "library (audio_tile_placeholder) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1pW\" ;
  capacitive_load_unit (1,ff) ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  default_max_transition : 320 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;"
set widths {}
foreach {name direction count kind} $ports {
  if {$count > 1 && $count ni $widths} {
    lappend widths $count
    puts $lib "  type (bus$count) {
    base_type : array ;
    data_type : bit ;
    bit_width : $count ;
    bit_from : [expr {$count - 1}] ;
    bit_to : 0 ;
    downto : true ;
  }"
  }
}
puts $lib "  cell (audio_tile) {
    area : [format %.1f [expr {$width * $height}]] ;
    interface_timing : true ;
    dont_touch : true ;"
foreach {name direction count kind} $ports {
  set body ""
  if {$direction eq "in"} {
    append body "      direction : input ;\n      capacitance : 1.0 ;\n"
    if {$kind eq "clock"} {
      append body "      clock : true ;\n"
    } elseif {$kind eq "data"} {
      foreach {type value} [list setup_rising $inside hold_rising 0] {
        append body "      timing () {
        related_pin : \"clk\" ;
        timing_type : $type ;
        rise_constraint (scalar) { values (\"$value\") ; }
        fall_constraint (scalar) { values (\"$value\") ; }
      }\n"
      }
    }
  } else {
    append body "      direction : output ;
      timing () {
        related_pin : \"clk\" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values (\"$inside\") ; }
        cell_fall (scalar) { values (\"$inside\") ; }
        rise_transition (scalar) { values (\"20\") ; }
        fall_transition (scalar) { values (\"20\") ; }
      }\n"
  }
  if {$count > 1} {
    puts $lib "    bus ($name) {\n      bus_type : bus$count ;\n$body    }"
  } else {
    puts $lib "    pin ($name) {\n$body    }"
  }
}
puts $lib "  }\n}"
close $lib
