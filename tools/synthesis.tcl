lassign $argv top netlist package sdc threads
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

set_thread_count $threads

# slow corner, RVT first for the units, flip-flops and clock cells
foreach flavour {RVT LVT SLVT} {
    read_liberty $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
}

# SRAM views last
read_liberty $library/fakeram_256x64.lib $library/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$lef.lef
}

# DFFHQx4 and the other flip-flops have no scan twin with the same pins, so every register
# maps to DFFHQN, which layout swaps for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

read_rtl -top $top $package {*}[lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/audio_pkg.sv]]

# the SRAM collars keep their own names, so that layout can place them in the pin channels
set_keep_hierarchy sram_256x64 sram_256x32

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# inner stages guide the equivalence check
synthesize -stages [file dirname $netlist]/stages
report_results
report_cell_usage > [file rootname $netlist].cells.txt
report_estimate -path_count 4 > [file rootname $netlist].estimate.txt
write_netlist -flat -paths $netlist
