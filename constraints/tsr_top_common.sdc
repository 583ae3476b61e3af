# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so they take twice the derate.
foreach macro {fakeram_256x64 fakeram7_256x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
# Timing views are written with port_driver set to 0, because write_timing_model
# would count the driving cell into every arc of the view.
if {![info exists ::port_driver]} {
  set ::port_driver 1
}
if {$::port_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]

# SYNDROME AND MASK STREAMS
set stream_budget 375
set stream_inputs [get_ports {synd_valid synd_data* synd_last mask_ready}]
set stream_outputs [get_ports {synd_ready mask_valid mask_data* mask_column* mask_last}]
set_input_delay {*}$core_reference -max $stream_budget $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max $stream_budget $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

# REGISTER PORT
set register_budget 3600
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_reference -max $register_budget $register_inputs
set_input_delay {*}$register_reference -min 0 $register_inputs
set_output_delay {*}$register_reference -max $register_budget $register_outputs
set_output_delay {*}$register_reference -min 0 $register_outputs

# RESETS
# rst_n asserts at any time. It clears the core reset synchronizer, which drops
# synd_ready and mask_valid at once, so its paths are bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n has no clock, so its paths have no hold check.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n asserts at any time. It clears the register reset synchronizer,
# which drops reg_ack at once, so its paths are bounded to one register period.
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
# reg_rst_n has no clock, so its paths have no hold check.
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER CROSSING
set request_stage [get_cells u_reg_core.u_request_sync.meta*]
set acknowledge_stage [get_cells u_reg_front.u_ack_sync.meta*]

# The request level enters a two-flop synchronizer in the core, bounded to
# one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to $request_stage
# reg_clk and clk are unrelated, so the request has no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to $request_stage

# The held access is loaded with the request and stays stable while it is high.
# The core acts on it no earlier than two core edges after the request
# synchronizer's first stage has caught the request, so two core periods bound it.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_cells u_reg_front.held_*] -to [get_clocks clk]
# The held access changes only while the request is low, so it has no hold check.
set_false_path -hold -from [get_cells u_reg_front.held_*] -to [get_clocks clk]

# The acknowledge level enters a two-flop synchronizer in the register front
# end, bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $acknowledge_stage
# clk and reg_clk are unrelated, so the acknowledge has no hold check.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage

# The read data loads when the core accepts a read, before it raises the
# acknowledge, and holds until the core sees the request fall, across a core
# reset too. reg_rdata loads it only after the acknowledge synchronizer, while
# the request is still high. It is bounded like the acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_cells u_reg_core.core_rdata*] -to [get_clocks reg_clk]
# The read data changes only at an acceptance, and none comes until the front
# end has loaded reg_rdata and dropped the request, so it has no hold check.
set_false_path -hold -from [get_cells u_reg_core.core_rdata*] -to [get_clocks reg_clk]
