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
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs

# The register chain's output counts from reg_clk, which shifts that chain.
# Against clk, the held access's crossing exceptions took the chain's last
# hop, which then had no hold check.
set scan_outputs {}
foreach port [get_ports scan_out*] {
  if { [get_name $port] != "scan_out\[23\]" } {
    lappend scan_outputs $port
  }
}
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_output_delay {*}$register_reference -max $scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$register_reference -min 0 [get_ports {scan_out[23]}]
