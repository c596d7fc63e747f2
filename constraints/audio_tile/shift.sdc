set core_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]

# scan shift opens every clock gate and selects the scan inputs of the flip-flops
set_case_analysis 1 [get_ports {scan_en scan_mode}]
set_case_analysis 0 [get_ports bist_mode]
set held_controls {scan_mode scan_en bist_mode}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] interface.sdc]
