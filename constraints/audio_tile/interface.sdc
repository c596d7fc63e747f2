# clock margins
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] derates.sdc]

# port load
set_load 5 [all_outputs]

# port groups
set static_names {shift_west_end shift_east_end}
foreach name {scan_mode scan_en bist_mode} {
    if {$name ni $held_controls} {
        lappend static_names $name
    }
}
set static_inputs [get_ports $static_names]
set data_inputs [get_ports {reset clock_enable scan_in* shift_east_in* shift_west_in* pass_start pass_slot* pass_parity
                            pass_lane_enable* sample_in_valid sample_in_beat* sample_out_request sample_out_lane*
                            config_valid config_beat*}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {round(0.6 * $core_period)}]

set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# static inputs
set_input_delay {*}$outside 0 [get_ports {shift_west_end shift_east_end scan_mode scan_en bist_mode}]

# straps are tied at the top and the free test controls are held for a whole run, so a bound of one
# period replaces the clock relation and hold is not checked on them
set_max_delay $core_period -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
