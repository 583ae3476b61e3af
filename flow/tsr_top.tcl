set design_name tsr_top
set block_modules {tsr_slice}
set macro_masters {fakeram_256x64 fakeram7_256x256}

# SYNTHESIS
# ABC maps for the period less the setup uncertainty and about 60 ps of flop
# clock-to-output and setup, because at the full period the ranker's and the
# mask builder's compare paths came out of synthesis with no slack for wire.
set synth_delay_target 855

# FLOORPLAN
# Two slices on each side of a central spine, the east pair mirrored, with
# a plain channel between north and south. The spine width follows the
# top's own area.
set target_utilization 0.52
set utilization_tolerance 0.01
set repair_allowance 1.06
# The tree, hold cells and routing repair took the top from 51.5% placed to
# 56.4% finished in run 20 (1.095), and the router's violations lay in the
# spine. The allowance widens the spine, so that the top finishes nearer its
# 52% with room left for the slices' port wiring.
set tree_allowance 1.07
set core_margin 2.16
set macro_halo 2.0
# North-south slice pitch, on the M4 track grid so that the slice pins lie
# on the top's tracks.
set slice_pitch 142.032
set max_channel 12.0
set stream_space 30.24

# Stream ports on the south edge, west to east along the spine. This order
# is frozen with the outline.
proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set south_pins [concat synd_valid synd_ready synd_last [bus synd_data 256] clk rst_n \
  mask_valid mask_ready mask_last [bus mask_column 8] [bus mask_data 256]]
set west_pins [concat reg_clk reg_rst_n reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] \
  reg_ack [bus reg_rdata 32] test_mode scan_en [bus scan_in 72] [bus scan_out 72]]

# REPAIR
# Repair on estimated wires keeps 60 ps of setup. In run 22 the top's
# failing endpoints lost 45 ps (median, up to 123 ps) between global routing
# and extraction, and extraction read its wire capacitance 1.23 times the
# placement estimate. There the route stage's hold repair put an HB4xp67
# (109 ps at SS for 43 ps at FF) on synd_valid to u_intake.row_slot, which
# then missed setup by 80.9 ps, and u_ranker.arrival_weight[33] to
# fresh_over_entry[22] went from +106.4 ps after the tree to -84.7 ps
# extracted.
set estimate_setup_margin 60

# WIRE ESTIMATES
# The slice's clock estimate fits the top too. On run 49's route stage,
# estimated with M5's RC, the registers' mean insertion read 670.8 ps (SS)
# and 396.0 ps (FF) against 708.3 and 416.4 ps extracted; with these values
# it reads 709.9 and 427.8 ps. The slices' clock pins still read 4 to 40 ps
# later against that mean than extracted.
set clock_wire_rc {-resistance 0.037 -capacitance 0.199}

# ROUTING
set max_route_layer M7
set max_supply_layer M9

# SCAN
# The top's own chains, per clock port: port, count, first scan_in index.
set scan_domains {{clk 23 0} {reg_clk 1 23}}
set scan_from_east 0

# CONSTRAINTS
set free_test_ports {scan_en test_mode scan_in*}
set test_clock clk
# The register chain's scan_out[23] counts from reg_clk in shift mode, so
# the top's scan outputs stay cut in the flow.
set free_test_outputs {}
# Shift mode's minimum scan input delay, and its 10 ns period less the
# 2 ns scan input budget.
set free_test_min_delay 0
set free_test_max_delay 8000

# CHECKS
set macro_orientations {R0 MY}
