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

# A mirrored SRAM's pins face east, and its pin edge must stand to the M5
# tracks as an upright SRAM's west pin edge does: a snapped upright corner
# has its pins centred on an M5 track and the first track outside 36 nm from
# the edge. Snapped at its west corner, a mirrored SRAM's pin edge lies on
# another phase: for the 256x256 and 64x256 the first track outside is 26 nm
# away and the pin centres lie 10 nm off the tracks, for the other masters
# 44 nm and 8 nm. Every router hot spot of run 42's slice (the port edge at
# variable list 1, list 1's north end, the syndrome SRAM's north-east corner)
# and run 22's 27 top opens into the mirrored mask SRAM lie at such an edge,
# and none at an upright SRAM's, so the phase is taken for their cause. The
# macro moves east, by less than one pitch, onto the mirrored phase.
proc align_mirrored_sram_pins { } {
  global sram_masters
  set layer [[[block_of] getTech] findLayer M5]
  set tracks [[[block_of] findTrackGrid $layer] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $origin }]
  foreach inst [[block_of] getInsts] {
    if { [lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0 } {
      continue
    }
    if { [lsearch -exact {MY R180} [$inst getOrient]] < 0 } {
      continue
    }
    set edge ""
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "SIGNAL" } {
        set edge [[$iterm getBBox] xMax]
        break
      }
    }
    if { $edge == "" } {
      error "[$inst getName] has no signal pin to align"
    }
    # Upright: pin edge at a multiple of the pitch, track at origin after it.
    # Mirrored: track at origin before the pin edge.
    set target [expr { (2 * $origin) % $pitch }]
    set shift [expr { ($target - $edge % $pitch + $pitch) % $pitch }]
    if { $shift != 0 } {
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr { $x + $shift }] $y
      $inst setPlacementStatus $status
      puts "[$inst getName] moved east [expr { $shift / 1e3 }] um onto the mirrored M5 track phase"
    }
  }
}
align_mirrored_sram_pins
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
if { [llength [info procs cut_level_rows]] } {
  cut_level_rows
}
place_level_pins

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage 2_floorplan
stage_report 2_floorplan
stage_image 2_floorplan
