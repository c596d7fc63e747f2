set core_period 1111
create_clock -name core_clk -period $core_period [get_ports clk]

# the memory test runs at speed with the collars in charge and scan off
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports scan_mode]
set held_controls {scan_mode bist_mode}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] interface.sdc]
