if {[catch {
  source [file dirname [info script]]/read_layout.tcl
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[physical_only $master]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
} message]} {
  puts "ERROR netlist: $message"
  exit 2
}
exit 0
