source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl
set ::clock_tree_built 1
load_stage 6_route

# The free test pins' hold budget counts from the flops' mean clock arrival
# once the tree is built, as in shift mode. Against the bare clock it asked
# for the whole insertion delay on scan_en.
foreach port $free_test_ports {
  set_input_delay $free_test_min_delay {*}[at_mean_arrival $test_clock] [get_ports $port]
}

set_dont_use $dont_use_cells
# The same layers and held-back tracks as in the route stage, which wrote
# both beside its database.
set clock_layers [string trim [read_file $level_dir/6_route.clock_layers]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.0
foreach {layer adjustment} [string trim [read_file $level_dir/6_route.layer_adjustments]] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

# TIMING ON THE ROUTED WIRES
# The route stage's own extraction is read, since extracting here would drop
# the router's patches from the database.
foreach corner $corners {
  read_spef -corner $corner $level_dir/6_route.spef
}

proc violation_counts { } {
  set figures [timing_figures]
  return [dict create \
    setup [expr { [dict get $figures setup_wns] < 0 }] \
    hold [expr { min([dict get $figures hold_wns_slow], [dict get $figures hold_wns_fast]) < 0 }] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

set before [violation_counts]
set before_timing [timing_figures]
puts "before the ECO: $before"
if { [tcl::mathop::+ {*}[dict values $before]] == 0 } {
  file copy -force $level_dir/6_route.odb $level_dir/6_route_eco.odb
  stage_report 6_route_eco 1 [list "ECO: nothing to repair, 6_route passed through"]
  stage_image 6_route_eco
  exit
}

# CELL STATES
# A threshold voltage swap keeps the cell's layout and pins, so cells are
# compared by footprint, the master's name without its flavour: in run 40
# 504 of the repair's 572 resized cells were swaps, and each rewired every
# net of its cell.
proc footprint { master } {
  regsub {_(L|R|SL)$} $master "" name
  return $name
}

proc instance_states { } {
  set states [dict create]
  foreach inst [[block_of] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

proc net_states { } {
  set states [dict create]
  foreach net [[block_of] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

set old_states [instance_states]
set old_net_states [net_states]

# CLOCK NETWORK
# The repair leaves the clock network as the tree built it: its nets, the
# cells that drive them and every register's size. A resized or moved
# register would put its clock net among the rewired ones, and a rerouted
# clock net changes the skew that hold was repaired against (on the top,
# the ECO took hold from -3.5 to -62.5 ps while it repaired setup).
set clock_nets {}
set clock_drivers {}
foreach net [[block_of] getNets] {
  if { [$net getSigType] == "CLOCK" } {
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend clock_drivers [$iterm getInst]
      }
    }
  }
}
# A clock gate is held by its master's dont-use alone: held whole, it would
# stop the repair from buffering the nets into its enable pins (RSZ-3006 on
# the top's scan enable). The tree's buffers and inverters have only clock
# inputs and are held whole.
proc clock_inputs_only { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
        return 0
      }
    }
  }
  return 1
}
set held {}
foreach inst [lsort -unique $clock_drivers] {
  if { [clock_inputs_only $inst] } {
    lappend held $inst
  }
}
set clock_drivers $held
if { [llength $clock_nets] == 0 } {
  error "no net of the clock type: the clock network cannot be held"
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach inst $clock_drivers {
  $inst setDoNotTouch 1
}
# Every register and clock gate master of the kit, so that repair swaps none.
set register_masters {DFF* SDF* DHL* DLL* ICG*}
set_dont_use $register_masters
puts "ECO: [llength $clock_nets] clock nets and [llength $clock_drivers] clock buffers held, registers and clock gates kept at their size"

# REPAIR
with_wide_legalization { repair_design -slew_margin 10 -cap_margin 10 }
with_wide_legalization { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 }
with_wide_legalization { repair_hold }

foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst $clock_drivers {
  $inst setDoNotTouch 0
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [[block_of] getInsts] {
  set name [$inst getName]
  if { [dict exists $old_states $name] && [lindex [dict get $old_states $name] 0] == [footprint [[$inst getMaster] getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $wide_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REWIRING
# A net loses its wires and is routed again where its pins changed: a pin
# joined or left it, or the cell of one of its pins was resized or moved.
# Nets are compared by their pins rather than by the cells they touch, so
# that a hold buffer at a register's input rewires that input and not the
# register's clock net.
set new_net_states [net_states]
set touched {}
dict for {name state} $new_net_states {
  if { ![dict exists $old_net_states $name] || [dict get $old_net_states $name] != $state } {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
set rewired 0
set clock_touched 0
foreach name $touched {
  set net [[block_of] findNet $name]
  if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
    incr clock_touched
  }
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength $touched] nets touched, $rewired rewired, $clock_touched of them clock nets"

# GUIDES
# The rewired nets get new guides from a whole global route; the router
# keeps the wires that are left and routes only the nets without one.
# On the slice, global_route -end_incremental in a fresh session ran its
# maze router for over an hour on these nets without ending, where a whole
# global route takes minutes.
tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/6_route_eco.congestion.rpt]
set eco_overflow 0
foreach line [split $route_log \n] {
  regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> eco_overflow
}
puts "ECO: global route overflow $eco_overflow"

set drc_file $report_dir/6_route_eco.drc.rpt
file delete -force $drc_file
# The first pass routes the rewired nets, and the further passes rework
# the layout's remaining violations, as many as in the route stage. In run
# 22 a single pass left three to six times the route stage's violations at
# both levels, and in run 40 five passes left 5,166 against 89.
set route_iterations 20
# The router can stop with DRT-1231 on a pin left without an access point
# by a new neighbour, on a net that was not rewired. The nets of that pin's
# cell then lose their wires too and the router runs again, up to five times.
set route_log_file $report_dir/6_route_eco.droute.log
set route_attempts 0
set access_rewired 0
while { 1 } {
  incr route_attempts
  file delete -force $drc_file
  if { ![catch { tee -file $route_log_file [list detailed_route -output_drc $drc_file -verbose 1 \
      -droute_end_iter $route_iterations] } route_error] } {
    break
  }
  set pins {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
      [read_file $route_log_file]] {
    lappend pins $pin
  }
  if { [llength $pins] == 0 || $route_attempts >= 5 } {
    error "the ECO's detailed route failed after $route_attempts attempts: $route_error"
  }
  foreach pin [lsort -unique $pins] {
    set cut [string last / $pin]
    set inst [[block_of] findInst [string range $pin 0 [expr { $cut - 1 }]]]
    if { $inst == "NULL" } {
      error "DRT-1231 names a pin of no cell: $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr access_rewired
      }
    }
  }
  puts "ECO: router attempt $route_attempts stopped on [llength $pins] pins without access; their cells' nets rewired"
}
puts "ECO: router attempts $route_attempts, $access_rewired more nets rewired for pin access"
if { ![file exists $drc_file] } {
  error "the router wrote no violation report"
}
set drc_count [regexp -all -line {^\s*violation type:} [read_file $drc_file]]
set antennas [check_antennas]
check_placement -verbose
global_connect
check_supply_pins

save_stage 6_route_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set after [violation_counts]
set after_timing [timing_figures]

# GUARD
# The ECO is kept only where it leaves the worst setup and hold slack no
# more than 5 ps worse than the routed database had on the route stage's
# extraction of the same rules. On the slice, a long-wire buffer from the
# repair, placed on wire-load estimates and then routed round the rotator
# strip, drove 60 fF and took setup from -82 to -428 ps at sign-off.
proc worst_hold { figures } {
  return [expr { min([dict get $figures hold_wns_slow], [dict get $figures hold_wns_fast]) }]
}
set eco_tolerance 5.0
set setup_loss [expr { [dict get $before_timing setup_wns] - [dict get $after_timing setup_wns] }]
set hold_loss [expr { [worst_hold $before_timing] - [worst_hold $after_timing] }]
set timing_line [format "ECO: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  [dict get $before_timing setup_wns] [dict get $after_timing setup_wns] \
  [worst_hold $before_timing] [worst_hold $after_timing]]
puts $timing_line
# The ECO is also kept only where its router leaves no more violations than
# the route stage's did: in run 20 its single pass left three to four times
# as many.
set route_drc_file $report_dir/6_route.drc.rpt
if { ![file exists $route_drc_file] } {
  error "the route stage's violation report $route_drc_file is missing"
}
set route_drc_count [regexp -all -line {^\s*violation type:} [read_file $route_drc_file]]
puts "ECO: router violations $route_drc_count -> $drc_count"
if { $setup_loss > $eco_tolerance || $hold_loss > $eco_tolerance } {
  set verdict "ECO: rejected, it left timing worse; 6_route passed through unchanged"
  file copy -force $level_dir/6_route.odb $level_dir/6_route_eco.odb
} elseif { $drc_count > $route_drc_count } {
  set verdict "ECO: rejected, its router left $drc_count violations against $route_drc_count; 6_route passed through unchanged"
  file copy -force $level_dir/6_route.odb $level_dir/6_route_eco.odb
} else {
  set verdict "ECO: kept"
}
puts $verdict
stage_report 6_route_eco 1 [list "ECO: before $before" "ECO: after $after" $timing_line $verdict \
  "ECO: [llength $touched] nets touched, $rewired rewired, $clock_touched of them clock nets" \
  "ECO: global route overflow $eco_overflow" \
  "ECO: router attempts $route_attempts, $access_rewired more nets rewired for pin access" \
  "router violations $drc_count (of the ECO's own route)" "antenna violations $antennas"]
stage_image 6_route_eco
