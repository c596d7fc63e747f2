create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

# memory test runs at the core clock with the scan controls off
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set port_budgets 1
set port_drivers 1

source [file join [file dirname [info script]] interface.sdc]
