create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

# test controls are static and at 0 in functional operation
set_case_analysis 0 [get_ports {scan_en scan_mode bist_mode}]

set port_budgets 1
set port_drivers 1

source [file join [file dirname [info script]] interface.sdc]
