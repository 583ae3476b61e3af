source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_floorplan.tcl

read_libraries
read_verilog $level_dir/1_synth.v
link_design $design_name
read_constraints

# SCAN FLOPS
set swapped [swap_scan_flops]
puts "scan flops swapped: $swapped"

# CORE SIZE
# The core is sized so that the finished cells, after repair and the clock
# tree have grown them by their allowances, fill the target share of the area
# left beside the macros.
set cell_area 0.0
foreach inst [[block_of] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
  }
}
set logic_area [expr { $cell_area * $repair_allowance * $tree_allowance / $target_utilization }]
set outline [level_outline $logic_area]
lassign $outline die_width die_height
puts [format "cell area %.1f um2, logic area %.1f um2, die %.2f x %.2f um" \
  $cell_area $logic_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr { $die_width - $core_margin - $pin_channel }] [expr { $die_height - $core_margin }]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS AND PINS
place_level_macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
place_level_pins

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage 2_floorplan
stage_report 2_floorplan
stage_image 2_floorplan
