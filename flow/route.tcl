source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl
set ::clock_tree_built 1
load_stage 5_cts

reference_free_test_ports

set_dont_use $dont_use_cells
# The clock is routed on the layers that the tree was built for (M4 and M5,
# estimated with M5's resistance, which M4's is within 5% of). Run 22 let the
# clock take M2 and M3 here: the slice's insertion rose from 334 ps at the
# tree to 460 ps routed, which gave the port skew (95 ps against 47 ps) and
# most of the hold misses.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# HELD-BACK TRACKS
# On the slice, global routing holds back part of M2 and M3, so that the
# guides leave the detailed router room beside the cell pins. With every
# track given (run 32) the router's violations lay 41% on M3 and 26% on M2,
# the two layers that global routing filled most (48% and 35% against 30%
# and 29% on M4 and M5), and the first pass left 30,227.
# The top holds back the same share: its run 22 route showed the same
# pattern (violations 34% on M2 and 28% on M3, global route usage 36% and
# 41% against 25% and 28% on M4 and M5). A level file can set its own.
if { ![info exists held_back_tracks] } {
  set held_back_tracks {M2 0.15 M3 0.10 M4 0.05 M5 0.05}
}
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.0
foreach {layer adjustment} $held_back_tracks {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Congestion is allowed here only so that the overflow can be read and the
# database kept for inspection. An overflowed design is never detail routed.
proc global_overflow { log } {
  set overflow ""
  foreach line [split $log \n] {
    if { [regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total] } {
      set overflow $total
    }
  }
  if { $overflow == "" } {
    error "no overflow figure in the global route log"
  }
  return $overflow
}

# The tree's double-spacing rule is taken off its trunks. With it, every
# round of congestion iterations that left an overflow ended by dropping the
# rule from one more net and starting again.
foreach net [[block_of] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/6_route.congestion.rpt]
set overflow [global_overflow $route_log]
set clock_layers $min_clock_layer-$max_route_layer
# On an overflow the clock is given M2 and M3 as well, which the stage
# report then names, since the routed clock no longer follows its estimate.
if { $overflow > 0 } {
  puts "global route left an overflow of $overflow with the clock on $clock_layers: routing again with the clock on $min_route_layer-$max_route_layer"
  write_db $level_dir/6_route.congested.odb
  set clock_layers $min_route_layer-$max_route_layer
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_layers
  tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/6_route.congestion.rpt]
  set overflow [global_overflow $route_log]
}
if { $overflow > 0 } {
  error "global route left an overflow of $overflow, see $report_dir/6_route.congestion.rpt"
}
# The ECO stage routes on the same layers and held-back tracks.
set clock_layers_file [open $level_dir/6_route.clock_layers w]
puts $clock_layers_file $clock_layers
close $clock_layers_file
set adjustments_file [open $level_dir/6_route.layer_adjustments w]
puts $adjustments_file $held_back_tracks
close $adjustments_file

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_constraints_on_parasitics { estimate_parasitics -global_routing }
global_route -start_incremental
with_wide_legalization { repair_design -slew_margin 10 -cap_margin 10 }
with_wide_legalization { repair_timing -setup -setup_margin $estimate_setup_margin -repair_tns 100 }
with_wide_legalization { repair_hold $estimate_setup_margin }
detailed_placement -max_displacement $wide_displacement
# The incremental router may stop on an overflow that the full route below
# resolves (run 44 stopped here with GRT-0116): the full route decides.
global_route -end_incremental -allow_congestion

# The incremental route prints no congestion table, so the repaired
# placement is routed again in full for its overflow figure.
tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/6_route.congestion.rpt]
set overflow [global_overflow $route_log]
if { $overflow > 0 } {
  write_db $level_dir/6_route.congested.odb
  error "global route after repair left an overflow of $overflow"
}
estimate_parasitics -global_routing
set global_timing [timing_figures]

# Extraction reads setup worse than global routes on this kit: in run 22
# the top's failing endpoints lost 45 ps (median, up to 123 ps), and the
# slice went from -163.8 ps here to -293 ps, at the clock gating check of
# u_issue.u_active_gate. The router starts at up to 200 ps of miss, so that
# a full pass reaches sign-off with every miss known, and the ECO stage
# repairs what is left on extracted wires.
set max_route_setup_miss 200
report_checks -corner slow -path_delay max -digits 1
puts [format "global route: setup WNS %.1f ps, hold WNS %.1f ps (slow) %.1f ps (fast)" \
  [dict get $global_timing setup_wns] [dict get $global_timing hold_wns_slow] [dict get $global_timing hold_wns_fast]]
if { [dict get $global_timing setup_wns] < -$max_route_setup_miss } {
  write_db $level_dir/6_route.global.odb
  error "setup misses by [dict get $global_timing setup_wns] ps at global route, more than $max_route_setup_miss ps"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode,
# so the check must find nothing and there is nothing to repair.
set global_antennas [check_antennas]
if { $global_antennas > 0 } {
  error "$global_antennas antenna violations with no diode cell to repair them"
}

# DETAILED ROUTE
set drc_file $report_dir/6_route.drc.rpt
file delete -force $drc_file {*}[glob -nocomplain $drc_file-*]
# The globally routed and repaired database is kept, so that a detailed
# route can be started again from it without the 15 minutes before.
write_db $level_dir/6_route.grt.odb
# The router runs up to twenty passes and writes its violations after each
# one, so that where the count stops falling can be read. In run 22 the
# slice's count still fell at the fifth pass (15,698 to 14,762), and in
# run 24d at its fifth (18,653 to 16,741). The log gives the count after
# each pass.
set route_iterations 20
detailed_route -output_drc $drc_file -drc_report_iter_step 1 -verbose 1 -droute_end_iter $route_iterations
if { ![file exists $drc_file] } {
  error "the router wrote no violation report"
}
set drc_count [regexp -all -line {^\s*violation type:} [read_file $drc_file]]
set antennas [check_antennas]

save_stage 6_route

# TIMING ON EXTRACTED WIRES
# Extraction follows the save, because it drops the router's patches. It
# fills the database alone, so the SPEF is read back for the report: run
# 44's report gave the global route's -65.1 ps where the routed slice read
# -100.0 ps.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_route.spef
foreach corner $corners {
  read_spef -corner $corner $level_dir/6_route.spef
}
read_constraints_on_parasitics {
  foreach corner $corners {
    read_spef -corner $corner $level_dir/6_route.spef
  }
}
stage_report 6_route 1 [list "global route overflow 0" "clock routed on $clock_layers" \
  [format "global route setup WNS %.1f ps" [dict get $global_timing setup_wns]] \
  "router violations $drc_count" "antenna violations $antennas"]
stage_image 6_route
