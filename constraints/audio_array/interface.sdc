# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets from the mean clock arrival, in the functional modes
source /opt/signoff/sdc.tcl
if {![info exists core_hold_lead]} {
  set core_hold_lead 0
}
if {$port_budgets} {
  # sample input and frame sync
  set core_outside [at_mean_arrival core_clk]
  set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tvalid s_axis_tlast frame_sync}]
  set_input_delay {*}$core_outside -max 450 $sample_inputs
  set_input_delay {*}$core_outside -min [expr {-$core_hold_lead}] $sample_inputs
  set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
  set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

  # sample output
  set_input_delay {*}$core_outside -max 500 [get_ports m_axis_tready]
  set_input_delay {*}$core_outside -min [expr {-$core_hold_lead}] [get_ports m_axis_tready]
  set sample_outputs [get_ports {m_axis_tdata[*] m_axis_tdest[*] m_axis_tvalid m_axis_tlast}]
  set_output_delay {*}$core_outside -max 500 $sample_outputs
  set_output_delay {*}$core_outside -min 0 $sample_outputs

  # apb
  set apb_outside [at_mean_arrival apb_clk]
  set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
  set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
  set_input_delay {*}$apb_outside -max 5000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 5000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs
}

set crossing_bound 1111

# ports without a budget of the specification: the scan ports, and every data port in
# shift; they carry no timed data there, so they are bounded like asynchronous inputs
# and keep no hold check
set bounded_inputs [get_ports {scan_in[*]}]
set bounded_outputs [get_ports {scan_out[*]}]
if {!$port_budgets} {
  set bounded_inputs [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tdest[*] s_axis_tvalid s_axis_tlast
                                 frame_sync m_axis_tready psel penable pwrite paddr[*] pwdata[*]}]
  set bounded_outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tdest[*] m_axis_tvalid
                                  m_axis_tlast prdata[*] pready pslverr irq}]
}
set_max_delay $crossing_bound -ignore_clock_latency -from $bounded_inputs
set_false_path -hold -from $bounded_inputs
set_max_delay $crossing_bound -ignore_clock_latency -to $bounded_outputs
set_false_path -hold -to $bounded_outputs

# resets are asynchronous at the pins and enter through reset synchronizers, so
# only the wire to the first stage is bounded and its hold check is dropped
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# the clocks are asynchronous and cross only through synchronizers and data
# held stable by the request and acknowledge handshake, so each direction is
# bounded to one core period and its hold check is dropped
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
