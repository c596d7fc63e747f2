create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

# scan shift with the memory test off
set_case_analysis 1 [get_ports {scan_en scan_mode}]
set_case_analysis 0 [get_ports bist_mode]

set port_budgets 0
set port_drivers 1

source [file join [file dirname [info script]] interface.sdc]
