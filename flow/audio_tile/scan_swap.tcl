set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# scan twins, with SI left open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}_scan]
    foreach term {D CLK QN} {
        set net [[$inst findITerm $term] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $term] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# nothing without a twin may stay
set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    utl::error FLW 903 "flip-flops without a scan twin: [lrange $left 0 9]"
}
utl::info FLW 904 "$swapped flip-flops swapped to SDFH"
