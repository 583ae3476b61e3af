source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 4_place

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set_wire_rc -clock {*}$clock_wire_rc
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder puts every macro on a tree of its own, which clocks the
# SRAMs well ahead of the flops. Their clock pins are taken off the net for
# the build and joined to the register tree after it.
set sram_clock_pin clk
set sram_clock_pins {}
foreach inst [[block_of] getInsts] {
  if { [[$inst getMaster] getName] ni $macro_masters } {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# A failed legalization keeps its database for inspection.
proc legalize { } {
  global level_dir
  if { [catch { detailed_placement -max_displacement {1000 200} } message] } {
    write_db $level_dir/5_cts.failed.odb
    error "legalization failed: $message"
  }
}

# TREE
# Dummy loads are left out. They took 340 cells and narrowed the spread of
# the flops' arrivals by only 6 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# three levels above the nearest leaf buffer of the register tree, which
# clocks it 30 to 60 ps before the flops. Every SRAM input needs 50 ps of
# hold, and the clock pin loads its buffer with 25 fF. On a leaf net the
# SRAMs came 20 to 60 ps after the flops and took about 300 more hold buffers.
proc clock_port { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc leaf_buffers { port } {
  set leaves {}
  foreach net [[block_of] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $driver != "" && $flops > 0 && [clock_port $net] == $port } {
      lappend leaves $driver
    }
  }
  return $leaves
}

set sram_clock_levels 3
set index 0
foreach pin $sram_clock_pins {
  lassign $pin iterm root
  set sram [[$iterm getInst] getName]
  set port [clock_port $root]
  if { $port == "" } {
    error "$sram is clocked behind a gate"
  }
  set leaves [leaf_buffers $port]
  if { [llength $leaves] == 0 } {
    error "no ungated leaf of $port for $sram"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for { set level 1 } { $level < $sram_clock_levels } { incr level } {
    foreach driver [$feed getITerms] {
      set parent [$driver getInst]
      if { [$driver isOutputSignal] && [string match BUF* [[$parent getMaster] getName]] } {
        set feed [[$parent findITerm A] getNet]
        break
      }
    }
  }
  incr index
  set buffer [odb::dbInst_create [block_of] [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create [block_of] sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s from %s, %.1f um from its leaf buffer" $sram \
    [[$iterm getMTerm] getName] [$buffer getName] [$feed getName] [expr { $nearest_distance / 1e3 }]]
}
global_connect
legalize

# CONSTRAINTS ON THE BUILT TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock {*}$clock_wire_rc
set_propagated_clock [all_clocks]

reference_free_test_ports
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# LEVEL CHANGES TO THE TREE
if { [file exists $::env(FLOW_DIR)/${design_name}_cts.tcl] } {
  source $::env(FLOW_DIR)/${design_name}_cts.tcl
  estimate_parasitics -placement
}

# REPAIR
repair_timing -setup -setup_margin $estimate_setup_margin -repair_tns 100
legalize
estimate_parasitics -placement
repair_hold $estimate_setup_margin
legalize
optimize_mirroring
estimate_parasitics -placement

# CHECKS
check_placement -verbose
global_connect
check_supply_pins
check_constrained

# CLOCK REPORT
sta::redirect_file_begin $report_dir/5_cts.clock.txt
report_cts
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
set clock_lines {}
foreach corner $corners {
  lappend clock_lines [format "clock insertion  %.1f ps mean at the flops (%s)" \
    [mean_clock_arrival $test_clock $corner] $corner]
}
foreach pin $sram_clock_pins {
  set sram [[[lindex $pin 0] getInst] getName]
  set vertex [lindex [[get_pins $sram/$sram_clock_pin] vertices] 0]
  set arrivals [dict get [::clock_arrival::at_vertex $vertex rise] $test_clock]
  foreach corner $corners {
    dict lappend sram_offsets $corner \
      [expr { [dict get $arrivals $corner] * 1e12 - [mean_clock_arrival $test_clock $corner] }]
  }
}
foreach corner $corners {
  set offsets [lsort -real [dict get $sram_offsets $corner]]
  lappend clock_lines [format "SRAM clocks      %.1f to %.1f ps from the mean (%s)" \
    [lindex $offsets 0] [lindex $offsets end] $corner]
}
tee -variable skew_report -quiet [list report_clock_skew -setup -digits 1]
set clock ""
foreach line [split $skew_report \n] {
  regexp {^Clock (\S+)} $line -> clock
  if { [regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> skew] } {
    lappend clock_lines "clock skew       $skew ps setup ($clock)"
  }
}
if { [llength [all_clocks]] > 0 && ![regexp {clock skew} $clock_lines] } {
  error "no setup skew figure in report_clock_skew"
}

save_stage 5_cts
stage_report 5_cts 1 $clock_lines
stage_image 5_cts
