set core_period 1111
create_clock -name core_clk -period $core_period [get_ports clk]

# no test control is held, so that layout repairs shift paths and collar paths too
set held_controls {}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] interface.sdc]
