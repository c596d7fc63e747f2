create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

# As in the flow, no test control is held. The core ports' hold budgets start 25 ps early,
# because flat timing counts them from the mean clock arrival over the tiles' registers as
# well. In the release 1.1 candidate that reference lay 28.7 ps ahead of the top's own at FF,
# and the ECO's own extraction read the port paths 6.5 ps slower than sign-off did.
set port_budgets 1
set port_drivers 1
set core_hold_lead 25

source [file join [file dirname [info script]] interface.sdc]
