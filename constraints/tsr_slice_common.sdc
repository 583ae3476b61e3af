# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so they take twice the derate.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
# Timing views are written with port_driver set to 0, because write_timing_model
# would count the driving cell into every arc of the view.
if {![info exists ::port_driver]} {
  set ::port_driver 1
}
set top_inputs [get_ports {rst cfg_* wr_* col_valid col_index* col_rows* col_shifts* col_slot col_last col_flush}]
if {$::port_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
  # The top holds the transition at its inputs to 100 ps, and the views
  # carry that as each pin's limit. They take setup at that edge and hold at
  # a sharp one, since the first cell behind a pin is slower on a slow edge.
  set top_input_transition 100
  set_input_transition -max $top_input_transition $top_inputs
  set_input_transition -min 0 $top_inputs
}

# Each output drives the top's wire up to its first buffer.
set_load 10 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# TOP INTERFACE
# The top launches and captures every port in its own flops, so the budgets
# leave room for its flop, wire, buffers and the skew between the levels:
# 94.4 ps, since each level holds its port registers within 5% of the period
# (47.2 ps) of its own mean arrival. Sums in the plan, "Slice port budgets".
set input_max 384.4
set input_min -57.4
set output_max 335.4
set output_min -95.4
set top_outputs [get_ports {col_credit match_*}]
set_input_delay {*}$core_reference -max $input_max $top_inputs
set_input_delay {*}$core_reference -min $input_min $top_inputs
set_output_delay {*}$core_reference -max $output_max $top_outputs
set_output_delay {*}$core_reference -min $output_min $top_outputs
