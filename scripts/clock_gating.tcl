if {[catch {
  source [file dirname [info script]]/read_layout.tcl
  set level $::env(LEVEL)
  set limit 90.0

  proc is_gate {master} {
    string match ICG* [$master getName]
  }

  proc repeater_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {[llength $inputs] == 1 && $outputs == 1 && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [lindex $inputs 0]
    }
    return ""
  }

  # follow a clock pin back through buffers and inverters: {gate INST}, {port NAME} or {other TEXT}
  proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      if {$net eq "NULL"} {
        return {other unconnected}
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq ""} {
        return [list other "undriven net [$net getName]"]
      }
      set inst [$driver getInst]
      if {[is_gate [$inst getMaster]]} {
        return [list gate $inst]
      }
      set input [repeater_input $inst]
      if {$input eq ""} {
        return [list other "[[$inst getMaster] getName] [$inst getName]"]
      }
      set net [$input getNet]
    }
    return {other "no end after 100 stages"}
  }

  proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # every gate's own source, to tell a root gate from one below it
  set gate_parent {}
  set flops 0
  set gated 0
  set inner 0
  set behind {}
  set ungated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master] || [is_gate $master]} {
      continue
    }
    set pin [clock_pin $inst]
    if {$pin eq ""} {
      continue
    }
    incr flops
    lassign [clock_source $pin] kind source
    if {$kind eq "gate"} {
      incr gated
      set gate [$source getName]
      dict incr behind $gate
      if {![dict exists $gate_parent $gate]} {
        set gate_clock [clock_pin $source]
        if {$gate_clock eq ""} {
          error "clock gate $gate has no clock pin"
        }
        dict set gate_parent $gate [lindex [clock_source $gate_clock] 0]
      }
      if {[dict get $gate_parent $gate] eq "gate"} {
        incr inner
      }
    } else {
      dict incr ungated "$kind $source"
    }
  }
  if {$flops == 0} {
    error "no flip-flops in $::env(LAYOUT_DEF)"
  }
  set percent [expr {100.0 * $gated / $flops}]
  set inner_percent [expr {100.0 * $inner / $flops}]
} message]} {
  puts "ERROR clock gating: $message"
  exit 2
}

puts "clock gating: $level, $gated of $flops flip-flops behind [dict size $behind] clock gates in [file tail $::env(LAYOUT_DEF)]"
foreach {gate count} [lsort -stride 2 -index 1 -integer -decreasing $behind] {
  puts [format "  %6d  behind %s" $count $gate]
}
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  puts [format "  %6d  from %s" $count $source]
}
puts "FIGURE ${level}_flops $flops"
puts "FIGURE ${level}_gated_flops $gated"
puts [format "FIGURE %s_clock_gated_pct %.2f" $level $percent]
puts [format "FIGURE %s_clock_gated_below_root_pct %.2f" $level $inner_percent]
if {$percent < $limit} {
  puts [format "MISS %s_clock_gated_pct %.2f below %.0f" $level $percent $limit]
  exit 1
}
exit 0
