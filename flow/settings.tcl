# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_flavours {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

proc cell_libraries { corner } {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MEMORIES
set sram_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x256}

# CORNERS
# The slow corner sets up synthesis and setup repair, the fast one adds hold.
set corners {slow fast}
set corner_files {slow SS typ TT fast FF}
set view_corners {slow typ fast}

# CLOCK
set clock_period 943.4

# CELLS
# DFFHQx4 has no scan twin and the xp/x1p cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* SDFL* ICG* DHL* DLL*}
set flop_vt LVT
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270

# SCAN
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set max_chain_length 400

# WIRE ESTIMATES
# The tree stage estimates the clock with M5's RC, unless a level sets its own.
set clock_wire_rc {-layer M5}

# PLACEMENT AND REPAIR
set setup_margin 0
# Setup slack that repair keeps on estimated wires, at placement, after the
# tree and on global routes, for setup and for hold.
set estimate_setup_margin $setup_margin
set hold_margin 10
# The HB delay cells are barred with the other xp cells except in hold
# repair, where one stands in for two or three buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set place_density_margin 0.08
# Width of a channel without rows between the core and the pin edge.
set pin_channel 0.0
set placement_layer_adjustment 0.10
set min_route_layer M2
set min_clock_layer M4
