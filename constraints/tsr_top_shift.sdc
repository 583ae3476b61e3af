# CLOCKS
# The tester drives both clocks in phase while shifting.
set core_period 10000
set register_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# TEST PINS
# Scan shift is on.
set_case_analysis 1 [get_ports scan_en]
# The reset ports drive the registered resets directly, so the tester controls them.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tsr_top_common.sdc]

# SCAN PORTS
set scan_budget 2000
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
