create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

# the views carry every arc, so no test control is held; write_timing_model would add a
# driving cell's delay to every arc, so the ports have none
set port_budgets 1
set port_drivers 0

source [file join [file dirname [info script]] interface.sdc]
