# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# TEST PINS
# Scan shift is on.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tsr_slice_common.sdc]

# SCAN PORTS
# The top's scan budget plus its route from the west edge to the slice.
set scan_budget 2500
set scan_min -94.4
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min $scan_min $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min $scan_min $scan_outputs
