# CLOCKS
set core_period 943.4
set register_period 8000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# TEST PINS
# Scan shift is off in func.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in func.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tsr_top_common.sdc]

# SCAN PORTS
set scan_budget 2000

# The tester holds scan_in while scan_en is 0 and the flops ignore it, so in
# func it is bounded like an asynchronous pin.
set_max_delay -ignore_clock_latency $scan_budget -from [get_ports scan_in*]
# scan_in is static in func, so it has no hold check.
set_false_path -hold -from [get_ports scan_in*]

# The tester ignores scan_out while scan_en is 0, so in func it is bounded like
# an asynchronous pin.
set_max_delay -ignore_clock_latency $scan_budget -to [get_ports scan_out*]
# scan_out is not sampled in func, so it has no hold check.
set_false_path -hold -to [get_ports scan_out*]
