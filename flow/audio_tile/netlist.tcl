read_db $::env(RESULTS_DIR)/$::env(NETLIST_DB)
set block [ord::get_db_block]
set stem $::env(RESULTS_DIR)/[file rootname $::env(NETLIST_DB)]

# taps and fill have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stem.v

# the RTL ties the scan outputs low, so the copy for the equivalence check goes without them
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $stem.functional.v
