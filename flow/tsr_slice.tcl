set design_name tsr_slice
set block_modules {}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x128}

# FLOORPLAN
# The height fits two slices and a channel in a 150 um pitch at the top.
set target_utilization 0.53
set utilization_tolerance 0.03
set repair_allowance 1.08
set die_height 138.24
set core_margin 2.16
set macro_halo 2.0
set compare_strip 12.0
set port_strip 14.0
set min_rotator_strip 20.0
set pin_edge right
set pin_layer M4

# ROUTING
set max_route_layer M5
set max_supply_layer M6

# SCAN
# Chains per clock port: port, count, first scan_in index.
set scan_domains {{clk 12 0}}
set scan_from_east 1

# CONSTRAINTS
set free_test_ports {scan_en scan_in*}
set test_clock clk

# CHECKS
set macro_orientations {R0 MY}
set slice_pitch 150.0
set max_channel 12.0
