# the tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers; their clock pins leave the net until the register tree stands
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend ::sram_clock_pins $pin
        $pin disconnect
    }
}
utl::info FLW 909 "[llength $::sram_clock_pins] SRAM clock pins off the tree"
