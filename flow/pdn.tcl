source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $::env(FLOW_DIR)/$::env(LEVEL)_pdn.tcl
pdngen

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
stage_report 3_pdn
stage_image 3_pdn
