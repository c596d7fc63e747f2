set core_period 1111
create_clock -name core_clk -period $core_period [get_ports clk]

# no test control is held, so that the views carry every arc; no driving cell, because the
# timing model would add its delay to every arc
set held_controls {}

source [file join [file dirname [info script]] interface.sdc]
