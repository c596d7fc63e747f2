# the channel-set registers are placed FIRM in four blocks, one for each column of tiles,
# in the order of the column lookups: each lane position's slots in turn, with a channel's
# three registers in one column of the block. Each lookup then lies beside its registers and
# only the chain and the broadcast inputs run between the blocks. Left to the placer, the
# registers and their lookups spread over the central logic and overflowed the spine.

proc channel_set_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_apb_register_file\.channel_enable\\?\[(\d+)\\?\]} $name -> channel]} {
      dict set registers $channel 0 $inst
    } elseif {[regexp {^u_channel_scheduler\.acceptance\\?\[(\d+)\\?\]} $name -> channel]} {
      dict set registers $channel 1 $inst
    } elseif {[regexp {^u_channel_scheduler\.processing\\?\[(\d+)\\?\]} $name -> channel]} {
      dict set registers $channel 2 $inst
    }
  }
  return $registers
}

# every step-th of the spine's middle rows
proc channel_set_rows {count step} {
  lassign [spine_bounds] low high
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
  set span [expr {($count - 1) * $step + 1}]
  if {$span > [llength $rows]} {
    error "channel sets: $count rows at a step of $step need $span spine rows, the spine has [llength $rows]"
  }
  set first [expr {([llength $rows] - $span) / 2}]
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $rows [expr {$first + $index * $step}]]
  }
  return $picked
}

# lanes as the package sets them; a slot holds 8 x LANES channel positions
set package [open [file normalize $::env(AUDIO_ARRAY_FLOW)/../../rtl/audio_pkg.sv]]
if {![regexp {localparam int LANES = (\d+);} [read $package] -> lanes]} {
  error "channel sets: no LANES in audio_pkg.sv"
}
close $package
set positions [expr {8 * $lanes}]
set slots [expr {(256 + $positions - 1) / $positions}]
set expected [expr {512 + $slots * $positions}]

set channel_registers [channel_set_registers]
set channel_count 0
dict for {channel sets} $channel_registers {
  if {[dict size $sets] != ($channel < 256 ? 3 : 1)} {
    error "channel sets: channel $channel has [dict size $sets] registers"
  }
  incr channel_count [dict size $sets]
}
if {$channel_count != $expected} {
  error "channel sets: expected $expected registers (256 enables, 256 acceptance, [expr {$expected - 512}] processing), found $channel_count"
}

set per_column $::env(CHANNEL_SET_ROWS_PER_SET)
set rows [channel_set_rows [expr {3 * $per_column}] $::env(CHANNEL_SET_ROW_STEP)]

# blocks from west to east in the regions named, each region split evenly: B12_B23 between
# the B12 and B23 link stretches, EAST from the B23 stretch to the core's east edge
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(CHANNEL_SET_GAP_UM) * $dbu)}]
set core_east [[$block getCoreArea] xMax]
set regions $::env(CHANNEL_SET_REGIONS)
if {4 % [llength $regions] != 0} {
  error "channel sets: [llength $regions] regions do not divide four columns"
}
set per_region [expr {4 / [llength $regions]}]
set block_origins {}
foreach region $regions {
  switch -- $region {
    B12_B23 {
      set west [expr {[lindex $stretches 1 1] + $gap}]
      set east [expr {[lindex $stretches 2 0] - $gap}]
    }
    EAST {
      set west [expr {[lindex $stretches 2 1] + $gap}]
      set east [expr {$core_east - $gap}]
    }
    default {
      error "channel sets: unknown region $region"
    }
  }
  set block_width [expr {($east - $west - ($per_region - 1) * $gap) / $per_region}]
  for {set index 0} {$index < $per_region} {incr index} {
    lappend block_origins [list [expr {$west + $index * ($block_width + $gap)}] $block_width]
  }
}

for {set column 0} {$column < 4} {incr column} {
  # lane positions as column_position in the package
  set members {}
  for {set j 0} {$j < 2 * $lanes} {incr j} {
    set position [expr {$j < $lanes ? $lanes * $column + $j : $lanes * ($column + 4) + $j - $lanes}]
    for {set slot 0} {$slot < $slots} {incr slot} {
      set channel [expr {$positions * $slot + $position}]
      if {[dict exists $channel_registers $channel]} {
        lappend members $channel
      }
    }
  }
  lassign [lindex $block_origins $column] x0 block_width
  set columns [expr {([llength $members] + $per_column - 1) / $per_column}]
  set index 0
  foreach channel $members {
    set x [expr {$x0 + $block_width * ($index / $per_column) / $columns}]
    set row_base [expr {3 * ($index % $per_column)}]
    dict for {set_index register} [dict get $channel_registers $channel] {
      place_beside $register [lindex $rows [expr {$row_base + $set_index}]] $x
    }
    incr index
  }
  puts "channel sets: column $column, [llength $members] channels from [microns $x0] to [microns [expr {$x0 + $block_width}]] um"
}
puts "channel sets: $channel_count registers placed in [llength $rows] rows"
