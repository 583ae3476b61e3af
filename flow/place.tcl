source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_floorplan.tcl
load_stage 3_pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $placement_layer_adjustment
estimate_parasitics -placement

# PINS
# A first placement without the pins orders them by the logic behind them.
# It must be a full one: from the initial placement alone, which gathers
# the cells near the middle, the pin placer set the free pins in name order
# up the middle of the port edge (runs 22 and 26).
set density [expr { [dict get [utilization_figures] utilization] + $place_density_margin }]
global_placement -skip_io -density $density
place_level_pins

# GLOBAL PLACEMENT
tee -variable placement_log \
  [list global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1]
set overflow "n/a"
foreach line [split $placement_log \n] {
  if { [regexp {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $line -> value] } {
    set overflow $value
  }
}

# LEVEL REGISTERS
# Registers that the level places by its own rule move before the chains
# are stitched by location.
if { [llength [info procs place_level_registers]] } {
  place_level_registers
}

# SCAN CHAINS
set chains [stitch_scan_chains $scan_domains $scan_from_east $report_dir/scan_chains.txt]
puts "scan chains stitched: [llength $chains]"

# TIE CELLS
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $estimate_setup_margin -repair_tns 100
detailed_placement

# HOLD
# Both corners are loaded, so hold is repaired where the fast corner binds.
# Every SRAM input needs 50 ps of hold at every corner.
estimate_parasitics -placement
repair_hold $estimate_setup_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# CHECKS
# The database is kept before the checks, so a failure can be inspected.
write_db $level_dir/4_place.unchecked.odb
check_placement -verbose
check_macros
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained

save_stage 4_place
stage_report 4_place 1 [list "global placement overflow $overflow"]
stage_image 4_place
