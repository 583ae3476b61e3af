set design_name tsr_slice
set block_modules {}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x128}

# SYNTHESIS
# The slice closed placement with ABC mapping for the full period.
set synth_delay_target 943.4

# FLOORPLAN
# The outline is wider than tall, so that four slices and the spine make a
# top of about 1.3:1. Two slices and their channel fit the north-south pitch.
set target_utilization 0.53
set utilization_tolerance 0.01
# Placement's repair grew the synthesized cells by 15.0% in run 20, and by
# 16.4% with the slice checks' reset guard, whose netlist then placed at
# 50.1% against 49.1% +- 1.
set repair_allowance 1.16
# The tree, hold cells and routing repair took the slice from 49.5% placed
# to 54.8% finished in run 20 (1.107), and at 54.8% the detailed router left
# 9,260 violations, 71% of them in the rotator strip. The extra core width
# goes to that strip, since every other column is placed from an edge.
set tree_allowance 1.10
set die_height 131.22
# The outline is frozen at 136.08 x 131.22 um (the specification's size goal
# for the slice, 17,860 um2). The width that the cell area asks for is
# printed beside it, and the core is never widened past the frozen outline.
set die_width 136.08
set core_margin 2.16
set macro_halo 2.0
set compare_strip 12.0
# The two variable lists stand back to back, 1 um apart: their backs carry no
# pins and no row fits between their halos. In run 22 they stood 4 um apart
# and the port strip, 10 um wide, took 9,100 of the slice's 14,762 router
# violations beside the list corners, where list 1's pins and the slice's
# ports turn into the bands north and south of the lists. Half of the 3 um
# goes to a channel without rows between the core and the port edge (28
# sites), where the ports' nets reach their pins free of cell pins and
# rails, and half to the port strip's rows. As rows, the whole 3 um lowered
# the placed utilization to 47.1% (run 24a), and as a channel raised it to
# 49.9% (run 24c), either side of the 48.2% +- 1 that the finished 53% asks.
set list_gap 1.0
set port_strip 11.5
set pin_channel 1.512
set min_rotator_strip 16.0
set pin_edge right
set pin_layer M4

# WIRE ESTIMATES
# On run 46's finished slice the clock's wires had 1.16 times M5's
# capacitance, and the via stacks to every pin, the M2 and M3 stubs and the
# detours round the SRAMs raise their effective resistance to about
# 37 ohm/um, against M5's 19: with M5's RC the tree stage read 53.0 ps (SS)
# and 43.2 ps (FF) less insertion than the extraction. The same database
# estimated with these values reads the insertion 3.5 ps under (SS) and
# 2.1 ps over (FF) the extraction.
set clock_wire_rc {-resistance 0.037 -capacitance 0.199}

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
set free_test_outputs {scan_out*}
# Shift mode's minimum scan input delay, and its 10 ns period less the
# 2.5 ns scan input budget.
set free_test_min_delay -94.4
set free_test_max_delay 7500

# CHECKS
set macro_orientations {R0 MY MX R180}
set slice_pitch 142.0
set max_channel 12.0
