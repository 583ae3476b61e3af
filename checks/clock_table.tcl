source $::env(FLOW_DIR)/load.tcl

set stage $::env(CLOCK_STAGE)
set work $::env(CLOCK_WORK)
file mkdir $work

# Each stage is timed as the flow times it at that stage.
set ::clock_tree_built 1
load_stage $stage
foreach port $free_test_ports {
  set_input_delay $free_test_min_delay {*}[at_mean_arrival $test_clock] [get_ports $port]
}
set_propagated_clock [all_clocks]

# PARASITICS
switch $stage {
  5_cts {
    # The tree stage's clock estimate, as the tree was built.
    set_wire_rc -clock {*}$clock_wire_rc
    estimate_parasitics -placement
  }
  6_route.grt {
    # The route stage's last global route is run again, on the layers that it
    # gave the clock, and its wires are estimated as that stage estimated them.
    set handle [open $level_dir/6_route.clock_layers]
    set clock_layers [string trim [read $handle]]
    close $handle
    if { ![regexp {^M\d+-M\d+$} $clock_layers] } {
      error "6_route.clock_layers holds '$clock_layers', not a layer range"
    }
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_layers
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.0
    # Databases routed before the held-back tracks have no adjustments file.
    if { [file exists $level_dir/6_route.layer_adjustments] } {
      set handle [open $level_dir/6_route.layer_adjustments]
      set adjustments [string trim [read $handle]]
      close $handle
      foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      puts "held-back tracks: $adjustments"
    }
    tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
      -congestion_report_file $work/congestion.rpt]
    set overflow ""
    foreach line [split $route_log \n] {
      if { [regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total] } {
        set overflow $total
      }
    }
    if { $overflow == "" } {
      error "no overflow figure in the global route log"
    }
    if { $overflow > 0 } {
      error "global route left an overflow of $overflow, which the route stage never passes on"
    }
    estimate_parasitics -global_routing
    puts "clock routed on $clock_layers"
  }
  7_final {
    foreach corner $corners {
      read_spef -corner $corner $level_dir/7_final.$corner.spef
    }
  }
  default {
    error "no timing set up for the stage $stage"
  }
}

# FLOPS
# These are the sinks that mean_clock_arrival averages, without the clock
# gates and macros.
lassign [::clock_arrival::measure $test_clock] clock_name latencies means
if { [dict size $latencies] == 0 } {
  error "no flop is clocked by a propagated $test_clock"
}
set registers {}
set register_instances {}
dict for {pin corner_times} $latencies {
  dict set registers [get_full_name $pin] $corner_times
  dict set register_instances [get_full_name $pin] [get_full_name [$pin instance]]
}
set handle [open $work/registers.txt w]
puts $handle [join [lsort [dict keys $registers]] \n]
close $handle

# FLOORPLAN
# The core, the macros and the pins are fixed before the tree, so every stage
# of one build writes the same lines.
set handle [open $work/floorplan.txt w]
set core [[block_of] getCoreArea]
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [[block_of] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $handle "macro [$inst getName] [$inst getLocation] [$inst getOrient]"
  }
}
foreach bterm [[block_of] getBTerms] {
  set box [$bterm getBBox]
  puts $handle "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

# PORT REGISTERS
# A port register is a flop whose data pin an input port reaches, or whose
# output reaches an output port, through wires and combinational arcs alone.
# Arcs that case analysis or set_disable_timing turns off are not followed.
# The clock ports and the test ports (scan enable, scan data, test mode) are
# left out, so on run 22's slice this gives the 488 port registers that the
# sign-off's port skew counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc is_test_port { name } {
  global free_test_ports
  foreach pattern [concat $free_test_ports {scan_out*}] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc follows { edge } {
  return [expr { [$edge role] in {wire combinational} && ![$edge is_disabled_constraint] \
    && ![$edge is_disabled_constant] }]
}

sta::worst_slack_cmd max
set data_pins {}
foreach pin [sta::all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set port_registers {}
set queue {}
set seen {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports || [is_test_port $name] } {
    continue
  }
  lappend queue {*}[[sta::get_port_pin $port] vertices]
}
for { set i 0 } { $i < [llength $queue] } { incr i } {
  set edges [[lindex $queue $i] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { ![follows $edge] } {
      continue
    }
    set pin [$edge to_pin]
    set name [get_full_name $pin]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    if { [dict exists $data_pins $name] } {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
    lappend queue [$edge to]
  }
  $edges finish
}

set queue {}
set seen {}
foreach port [all_outputs] {
  if { [is_test_port [get_full_name $port]] } {
    continue
  }
  lappend queue {*}[[sta::get_port_pin $port] vertices]
}
for { set i 0 } { $i < [llength $queue] } { incr i } {
  set edges [[lindex $queue $i] in_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    set pin [$edge from_pin]
    if { [$edge role] == "Reg Clk to Q" } {
      dict set port_registers [get_full_name [$pin instance]] 1
      continue
    }
    if { ![follows $edge] } {
      continue
    }
    set name [get_full_name $pin]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    lappend queue [$edge from]
  }
  $edges finish
}

# Port registers of another clock, such as the top's register port, have no
# latency here and are left out.
set port_pins {}
dict for {name instance} $register_instances {
  if { [dict exists $port_registers $instance] } {
    lappend port_pins $name
  }
}
if { [llength $port_pins] == 0 } {
  error "no port register is clocked by $test_clock"
}

# SRAM CLOCK PINS
set sram_clock_pins {}
foreach inst [[block_of] getInsts] {
  if { [[$inst getMaster] getName] in $macro_masters } {
    lappend sram_clock_pins [get_pins [$inst getName]/clk]
  }
}

# FIGURES
set period [get_property [get_clocks $test_clock] period]
puts [format "CLOCK_PERIOD %s %.1f" $test_clock $period]
set handle [open $work/port_registers.txt w]
foreach corner $corners {
  set mean [expr { [dict get $means $corner] * 1e12 }]
  set earliest ""
  set latest ""
  dict for {name corner_times} $registers {
    set arrival [expr { [dict get $corner_times $corner] * 1e12 }]
    if { $earliest == "" || $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin $name
    }
    if { $latest == "" || $arrival > $latest } {
      set latest $arrival
      set latest_pin $name
    }
  }

  set worst_offset 0.0
  set worst_pin ""
  foreach name [lsort $port_pins] {
    set offset [expr { [dict get $registers $name $corner] * 1e12 - $mean }]
    puts $handle [format "%s %s %.1f" $corner $name $offset]
    if { $worst_pin == "" || abs($offset) > abs($worst_offset) } {
      set worst_offset $offset
      set worst_pin $name
    }
  }

  set sram_offsets {}
  foreach pin $sram_clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if { ![dict exists $arrivals $test_clock $corner] } {
      error "[get_full_name $pin] has no $test_clock arrival at $corner"
    }
    lappend sram_offsets [expr { [dict get $arrivals $test_clock $corner] * 1e12 - $mean }]
  }
  set sram_offsets [lsort -real $sram_offsets]

  # The setup skew counts the setup uncertainty, and clock gates among the
  # targets. The report is read clock by clock, since its -clocks option
  # fails in this OpenROAD (can't read "clks").
  tee -variable skew_report -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
  set setup_skew ""
  set clock ""
  foreach line [split $skew_report \n] {
    regexp {^Clock (\S+)\s*$} $line -> clock
    if { $clock == $test_clock && [regexp {^\s*(-?[0-9.]+)\s+setup skew\s*$} $line -> skew] } {
      set setup_skew $skew
    }
  }
  if { $setup_skew == "" } {
    puts $skew_report
    error "report_clock_skew gave no setup skew at $corner"
  }

  puts [format "CLOCK %s %s mean %.1f earliest %.1f %s latest %.1f %s setup_skew %s" $stage $corner $mean \
    $earliest $earliest_pin $latest $latest_pin $setup_skew]
  if { [llength $sram_offsets] > 0 } {
    puts [format "SRAM %s %s count %d earliest %.1f latest %.1f" $stage $corner [llength $sram_offsets] \
      [lindex $sram_offsets 0] [lindex $sram_offsets end]]
  } else {
    puts [format "SRAM %s %s count 0" $stage $corner]
  }
  puts [format "PORT %s %s count %d worst %.1f %s" $stage $corner [llength $port_pins] $worst_offset $worst_pin]
}
close $handle
puts [format "REGISTERS %s %d" $stage [dict size $registers]]
