create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

# scan_en, scan_mode and bist_mode get no case analysis here, so that layout
# repairs the shift and memory test paths as well as the functional ones
set port_budgets 1
set port_drivers 1

source [file join [file dirname [info script]] interface.sdc]
