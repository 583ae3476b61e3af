source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/block_clock.tcl
set ::clock_tree_built 1
load_stage 6_route

reference_free_test_ports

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
read_constraints_on_parasitics {
  foreach corner $corners {
    read_spef -corner $corner $level_dir/6_route.spef
  }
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

# BLOCK CLOCK PINS
# The tree stage balances each block's clock pin. What the route has moved
# is balanced again first, since every repair below reads that skew. The
# cell states are taken before, so that legalization moves the new cells:
# taken after, as in run 48, they were locked where insert_buffer put them,
# off the sites, and the ECO stopped at its placement check. The guard
# judges against the route stage's database as it stands.
set block_clock_lines {}
set block_clock_added {}
set block_clock_nets {}
if { [llength $block_modules] > 0 } {
  lassign [balance_block_clocks] block_clock_lines block_clock_added block_clock_nets
}
if { [tcl::mathop::+ {*}[dict values $before]] == 0 && [llength $block_clock_added] == 0 } {
  file copy -force $level_dir/6_route.odb $level_dir/6_route_eco.odb
  stage_report 6_route_eco 1 [list "ECO: nothing to repair, 6_route passed through"]
  stage_image 6_route_eco
  exit
}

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
foreach inst $block_clock_added {
  if { [lsearch -exact $clock_drivers $inst] < 0 } {
    $inst setDoNotTouch 1
    lappend clock_drivers $inst
  }
}

set repair_lines {}
proc repair_step { name } {
  global repair_lines
  set figures [timing_figures]
  set line [format "ECO: after %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS) %.1f ps (FF), %d slew pins" \
    $name [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns_slow] \
    [dict get $figures hold_wns_fast] [sta::max_slew_violation_count]]
  puts $line
  lappend repair_lines $line
}
repair_step "reading"
if { [llength $block_clock_added] > 0 } {
  repair_step "block clock pins"
}

# PORT SKEW TRIM
# Registers on port paths must stay within 5% of the period of the mean
# clock arrival at every corner. Where one is later than that less a 10 ps
# margin, the tree buffer that drives it is swapped to the fastest
# threshold voltage, and then the buffer above it where a register is still
# late and no port register below that buffer is as early. A swap keeps the
# cell's layout, so the clock keeps its wires. On run 44's routed slice
# this took the worst port register from 51.9 ps (4 over 47.2 ps) to
# 38.1 ps, and setup from -100.0 to -109.9 ps before repair.
set port_skew_limit [expr { 0.05 * $clock_period }]
set port_skew_threshold [expr { $port_skew_limit - 10.0 }]

proc port_registers { } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![sta::is_clock_src [sta::get_port_pin $port]] && ![string match scan_* [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_* [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if { ![$pin is_top_level_port] } {
      lappend registers [get_full_name [$pin instance]]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    if { ![$pin is_top_level_port] } {
      lappend registers [get_full_name [$pin instance]]
    }
  }
  return [lsort -unique $registers]
}

# Offset from the mean clock arrival of each port register, in ps, by
# corner. The loops below keep clear of the name corners, the list of
# loaded corners that the extraction reads.
proc port_offsets { registers } {
  lassign [::clock_arrival::measure clk] name arrivals means
  set offsets [dict create]
  dict for {pin arrival} $arrivals {
    set instance [get_full_name [$pin instance]]
    if { [lsearch -exact -sorted $registers $instance] >= 0 } {
      foreach corner [dict keys $means] {
        dict set offsets $instance $corner [expr { ([dict get $arrival $corner] - [dict get $means $corner]) * 1e12 }]
      }
    }
  }
  return $offsets
}

proc offset_range { by_corner } {
  set values [dict values $by_corner]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc port_skew_line { offsets } {
  global port_skew_limit
  set worst 0.0
  set over 0
  dict for {instance by_corner} $offsets {
    lassign [offset_range $by_corner] low high
    foreach value [list $low $high] {
      if { abs($value) > abs($worst) } {
        set worst $value
      }
    }
    if { max(abs($low), abs($high)) > $port_skew_limit } {
      incr over
    }
  }
  return [format "worst port register %.1f ps from the mean, %d over %.1f ps" $worst $over $port_skew_limit]
}

proc clock_driver { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [string match BUF* [[$driver getMaster] getName]] } {
        return $driver
      }
    }
  }
  return ""
}

proc registers_below { buffer } {
  set registers {}
  set queue [list $buffer]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set inst [$iterm getInst]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          lappend queue $inst
        } else {
          lappend registers [$inst getName]
        }
      }
    }
  }
  return $registers
}

proc swap_fastest { buffer } {
  set master [[$buffer getMaster] getName]
  regsub {_(L|R|SL)$} $master "_SL" faster
  if { $faster == $master } {
    return 0
  }
  # The tree's buffers are held against the repair, not against this swap.
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $faster]
  $buffer setDoNotTouch $held
  return 1
}

set trim_registers [port_registers]
set offsets [port_offsets $trim_registers]
set trim_lines [list "ECO: port skew trim, [llength $trim_registers] port registers, before: [port_skew_line $offsets]"]
foreach level {leaf parent} {
  set candidates [dict create]
  dict for {instance by_corner} $offsets {
    lassign [offset_range $by_corner] low high
    if { $high <= $port_skew_threshold } {
      continue
    }
    set buffer [clock_driver [[block_of] findInst [string map {[ \\[ ] \\]} $instance]] CLK]
    if { $buffer != "" && $level == "parent" } {
      set buffer [clock_driver $buffer A]
    }
    if { $buffer != "" } {
      dict set candidates [$buffer getName] $buffer
    }
  }
  set swapped {}
  dict for {name buffer} $candidates {
    set lowest 1e9
    foreach register [registers_below $buffer] {
      set key [string map {\\[ [ \\] ]} $register]
      if { [dict exists $offsets $key] } {
        lassign [offset_range [dict get $offsets $key]] low high
        set lowest [expr { min($lowest, $low) }]
      }
    }
    if { $lowest > -$port_skew_threshold && [swap_fastest $buffer] } {
      lappend swapped $name
    }
  }
  set offsets [port_offsets $trim_registers]
  lappend trim_lines "ECO: port skew trim, $level buffers swapped to SLVT: [llength $swapped] ([join $swapped {, }]); [port_skew_line $offsets]"
}
foreach line $trim_lines {
  puts $line
}
repair_step "port skew trim"

# USEFUL SKEW
# A register that misses setup at SS, while the paths that it launches and
# the hold checks at its own inputs have room, is clocked later through one
# buffer or delay cell on its clock pin. On run 44's ECO database 100 of the
# 108 failing endpoints were such registers: anchor entries that capture the
# rotators' late copies, with launch slack far above the miss and 32 to
# 330 ps of hold slack. Port registers are left alone, since the port skew
# limit holds them. The cells, with the delay that each added on one lone
# clock pin there (SS, FF, ps), smallest first:
set skew_cells {
  BUFx2_ASAP7_75t_L 19.7 9.4
  BUFx2_ASAP7_75t_R 25.5 11.2
  HB1xp67_ASAP7_75t_R 28.3 11.9
  HB2xp67_ASAP7_75t_R 42.5 18.2
  HB4xp67_ASAP7_75t_R 75.5 33.1
}
# Room kept on each side: the cell's delay on a routed leaf net may differ
# from the figure above, and the repairs below work on what is left.
set skew_margin 15.0

# Worst slack (ps) of the paths of one kind through a pin at one corner, or
# "" where none is timed. Each query is read out before the next, since a
# later query invalidates the paths of an earlier one.
proc pin_slack { pin kind corner } {
  set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc skew_choice { need launch hold_slow hold_fast { hold_margin "" } } {
  global skew_cells skew_margin
  if { $hold_margin eq "" } {
    set hold_margin $skew_margin
  }
  set chosen ""
  foreach {cell slow fast} $skew_cells {
    if { $launch ne "" && $launch < $slow + $skew_margin } {
      break
    }
    if { ($hold_slow ne "" && $hold_slow < $slow + $hold_margin) || ($hold_fast ne "" && $hold_fast < $fast + $hold_margin) } {
      break
    }
    set chosen $cell
    if { $slow >= $need } {
      break
    }
  }
  return $chosen
}

# One cell between a register's clock pin and its clock net, beside the
# register. The new net and cell are held like the tree, and the net that
# lost the pin loses its wires, so that the ECO's global and detailed route
# route both.
set clock_pin_count 0
proc buffer_clock_pin { instance cell prefix } {
  global clock_nets clock_drivers clock_pin_count
  set inst [[block_of] findInst [string map {[ \\[ ] \\]} $instance]]
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set location [$inst getLocation]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $cell -load_pins [get_pins $instance/CLK] \
    -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]] \
    -buffer_name ${prefix}_buffer_$clock_pin_count -net_name ${prefix}_clock_$clock_pin_count
  incr clock_pin_count
  $net setDoNotTouch $held
  set new_net [[$inst findITerm CLK] getNet]
  $new_net setSigType CLOCK
  $new_net setDoNotTouch 1
  lappend clock_nets $new_net
  foreach iterm [$new_net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 1
      lappend clock_drivers [$iterm getInst]
    }
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  return 1
}

# Hold slack (ps) at a register's data, scan and enable pins, by corner.
proc register_hold { instance } {
  set hold [dict create slow "" fast ""]
  foreach data_pin {D SI SE} {
    set pin [get_pins -quiet $instance/$data_pin]
    if { $pin == "" } {
      continue
    }
    foreach corner {slow fast} {
      set value [pin_slack $pin min $corner]
      set previous [dict get $hold $corner]
      if { $value ne "" && ($previous eq "" || $value < $previous) } {
        dict set hold $corner $value
      }
    }
  }
  return $hold
}

# TRUNK SINKS
# The tree builder can hang a register on a net that also drives clock
# buffers. In run 46, u_anchor.g_entry[0].vector[224] sat on the gated
# entry clock's trunk net, 17.6 fF of wire over 24 x 58 um with 11 leaf
# buffers, and its clock pin reached 68.8 ps of slew at TT against 60 ps.
# Such a register gets a cell of its own, where its launches and hold allow
# it, which also brings its clock nearer to the registers on the leaves.
# Since the slew limit binds here and the hold repair follows, such a cell
# keeps only 5 ps of hold slack (run 46's register had 24.4 ps at FF,
# 0.01 ps under the useful skew's smallest cell and margin).
set trunk_hold_margin 5.0
set trunk_registers {}
foreach net $clock_nets {
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $master] } {
      incr buffers
    } elseif { [string match SDF* $master] || [string match DFF* $master] } {
      lappend registers [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]
    }
  }
  if { $buffers > 0 } {
    lappend trunk_registers {*}$registers
  }
}
set trunk_buffered {}
set trunk_declined {}
foreach instance $trunk_registers {
  set launch [pin_slack [get_pins $instance/QN] max slow]
  set hold [register_hold $instance]
  set cell [skew_choice 0 $launch [dict get $hold slow] [dict get $hold fast] $trunk_hold_margin]
  if { $cell ne "" && [buffer_clock_pin $instance $cell trunk] } {
    lappend trunk_buffered $instance
  } else {
    lappend trunk_declined [format "%s: launch %s, hold %s SS, %s FF" $instance $launch \
      [dict get $hold slow] [dict get $hold fast]]
  }
}
set trunk_line "ECO: trunk sinks, [llength $trunk_registers] registers on nets that drive clock buffers, [llength $trunk_buffered] given a cell of their own ([join $trunk_buffered {, }]), [llength $trunk_declined] declined ([join $trunk_declined {, }])"
puts $trunk_line
lappend trim_lines $trunk_line
repair_step "trunk sinks"

set skew_endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0] {
  set pin [get_property $path endpoint]
  if { ![$pin is_top_level_port] } {
    lappend skew_endpoints [list [get_full_name [$pin instance]] [get_full_name $pin] [get_property $path slack]]
  }
}
set skew_choices {}
set skew_declined 0
foreach endpoint $skew_endpoints {
  lassign $endpoint instance pin_name slack
  set inst [[block_of] findInst [string map {[ \\[ ] \\]} $instance]]
  if { $inst == "NULL" || ![string match {SDF*} [[$inst getMaster] getName]] } {
    incr skew_declined
    continue
  }
  if { [lsearch -exact -sorted $trim_registers $instance] >= 0 } {
    incr skew_declined
    continue
  }
  set launch [pin_slack [get_pins $instance/QN] max slow]
  set hold [register_hold $instance]
  set hold_slow [dict get $hold slow]
  set hold_fast [dict get $hold fast]
  set cell [skew_choice [expr { -$slack }] $launch $hold_slow $hold_fast]
  if { $cell eq "" } {
    incr skew_declined
    continue
  }
  lappend skew_choices [list $instance $cell $slack $launch $hold_slow $hold_fast]
}

set skew_count 0
foreach choice $skew_choices {
  lassign $choice instance cell
  if { [buffer_clock_pin $instance $cell skew] } {
    incr skew_count
  }
}
set skew_line "ECO: useful skew, [llength $skew_endpoints] failing endpoints, $skew_count registers clocked later, $skew_declined declined"
set cell_counts [dict create]
foreach choice $skew_choices {
  dict incr cell_counts [lindex $choice 1]
}
dict for {cell count} $cell_counts {
  append skew_line ", $count $cell"
}
puts $skew_line
lappend trim_lines $skew_line
repair_step "useful skew"

# ROUTE STAGE'S GUIDES
# Every net's guides from the route stage are kept, so that the nets the
# repair leaves alone are routed again on them below. Routed globally again
# from scratch, run 43's slice lost 80 ps of setup in the new detailed route
# (-31.9 ps after the swaps, -111.1 ps extracted). Loaded into the global
# router for an incremental route of the repaired nets instead, they gave
# those nets long detours in run 44 (net5707 from 122 to 293 um, setup
# -823.3 ps).
set route_guides [dict create]
foreach net [[block_of] getNets] {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper]]
  }
  if { [llength $guides] > 0 } {
    dict set route_guides [$net getName] $guides
  }
}

# REPAIR
# Slew and capacitance need buffers, whose nets are routed below. This
# repair runs first: a threshold voltage swap ahead of it crashed in the
# global router's callback (SIGSEGV in GlobalRouter::addDirtyNet).
with_wide_legalization { repair_design -slew_margin 10 -cap_margin 10 }
repair_step "slew repair"

# Setup is repaired by threshold voltage swaps alone. A swap keeps the
# cell's layout and pins, so no net is rewired. In runs 40 and 41 the
# repair's buffers and resized cells rewired 555 nets at the corners where
# the route stage had just converged, and the router stalled there at
# about 2,600 violations.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100 -skip_last_gasp
repair_step "threshold voltage swaps"

with_wide_legalization { repair_hold }
repair_step "hold repair"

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
# Nets whose pins changed are counted for the report: a pin joined or left
# the net, or the cell of one of its pins was resized or moved.
set new_net_states [net_states]
set touched {}
dict for {name state} $new_net_states {
  if { ![dict exists $old_net_states $name] || [dict get $old_net_states $name] != $state } {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
set clock_touched 0
foreach name $touched {
  set net [[block_of] findNet $name]
  if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
    incr clock_touched
  }
}

# Every signal net outside the clock network then loses its wires and the
# block is routed again as in the route stage. Routed round the old wires,
# the router stalled: in run 41 at about 2,600 violations with 555 nets
# rewired, and on run 41's slice with the threshold voltage swaps at 1,717
# after nine passes with 267 rewired, where the route stage had reached 89. The clock nets keep their wires, so that the skew that hold
# was repaired against stays: rerouted with the rest in run 42, the slice's
# hold went from +10.0 ps at the repair to -96.7 ps.
set rewired 0
foreach net [[block_of] getNets] {
  if { ![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength $touched] nets touched ($clock_touched clock nets), every signal net but the clock's rewired ($rewired)"

# ROUTE
# A full global route gives the touched nets their guides, and every other
# net then gets its route stage's guides back.
tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/6_route_eco.congestion.rpt]
set eco_overflow ""
foreach line [split $route_log \n] {
  regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> eco_overflow
}
if { $eco_overflow == "" } {
  error "no overflow figure in the ECO's global route log"
}
puts "ECO: global route overflow $eco_overflow"

set touched_names [dict create]
foreach name $touched {
  dict set touched_names $name 1
}
set restored 0
dict for {name guides} $route_guides {
  set net [[block_of] findNet $name]
  if { $net == "NULL" || [dict exists $touched_names $name] } {
    continue
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    if { $jumper } {
      $created setIsJumper 1
    }
  }
  incr restored
}
puts "ECO: $restored untouched nets given their route stage's guides back"

proc pass_through { reason } {
  global level_dir
  file copy -force $level_dir/6_route.odb $level_dir/6_route_eco.odb
  return "ECO: rejected, $reason; 6_route passed through unchanged"
}

set drc_file $report_dir/6_route_eco.drc.rpt
file delete -force $drc_file
set route_iterations 20
# A small overflow is routed all the same, since the guard below judges the
# router's result: the repaired slice of run 41 left 9.
if { [catch { tee -file $report_dir/6_route_eco.droute.log [list detailed_route -output_drc $drc_file \
    -drc_report_iter_step 1 -verbose 1 -droute_end_iter $route_iterations] } route_error] } {
  set verdict [pass_through "its detailed route stopped: [lindex [split $route_error \n] 0]"]
  puts $verdict
  stage_report 6_route_eco 0 [list "ECO: before $before" {*}$repair_lines $verdict \
    "ECO: [llength $touched] nets touched ($clock_touched clock nets), every signal net but the clock's rewired ($rewired)" \
    "ECO: global route overflow $eco_overflow"]
  stage_image 6_route_eco
  exit
}
if { ![file exists $drc_file] } {
  error "the router wrote no violation report"
}
set drc_count [regexp -all -line {^\s*violation type:} [read_file $drc_file]]
set antennas [check_antennas]
check_placement -verbose
global_connect
check_supply_pins

save_stage 6_route_eco

# GUARD FIGURES
proc worst_hold { figures } {
  return [expr { min([dict get $figures hold_wns_slow], [dict get $figures hold_wns_fast]) }]
}
proc worst_misses { figures } {
  return [expr { min([dict get $figures setup_wns], 0.0) + min([worst_hold $figures], 0.0) }]
}
proc hold_tns { figures } {
  return [expr { [dict get $figures hold_tns_slow] + [dict get $figures hold_tns_fast] }]
}

# TIMING ON THE NEW WIRES
# extract_parasitics fills the database alone, and timing keeps the
# parasitics that were read last until the extraction is read back for each
# corner. Run 42's ECO judged its new wires on the route stage's parasitics
# so: setup -41.9 ps, where the final stage and sign-off read -122.3 ps.
proc read_new_parasitics { } {
  global platform_dir level_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/6_route_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/6_route_eco.spef
  }
  read_constraints_on_parasitics {
    foreach corner $corners {
      read_spef -corner $corner $level_dir/6_route_eco.spef
    }
  }
}
read_new_parasitics
repair_step "routing"
if { [llength $block_modules] > 0 } {
  set line [block_clock_line "on the ECO's extraction"]
  puts "ECO: $line"
  lappend block_clock_lines $line
}

# SECOND ROUND
# The clock network is held as in the first round.
proc hold_clock_network { state } {
  global clock_nets clock_drivers
  foreach net $clock_nets {
    $net setDoNotTouch $state
  }
  foreach inst $clock_drivers {
    $inst setDoNotTouch $state
  }
}
hold_clock_network 1

# Setup by threshold voltage swaps on the new wires, which keep every wire.
# They are made inside the global router's incremental mode, which takes the
# callbacks of each swap (on a database loaded without global routes, a swap
# outside it crashed in them). The database saved above is not written
# again, since the extraction has dropped the router's patches from the one
# in this session: the swaps are listed, and the buffer step applies them to
# the saved one.
set swaps_file $level_dir/6_route_eco.swaps
file delete -force $swaps_file
if { [sta::worst_slack -max -corner slow] < 0 } {
  set masters [dict create]
  foreach inst [[block_of] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # Hold buffers are held: run 43's swaps took some to plain buffers of the
  # same size, and hold at FF from -5.1 to -10.1 ps.
  set held_buffers {}
  foreach inst [[block_of] getInsts] {
    foreach pattern $hold_cells {
      if { [string match $pattern [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held_buffers $inst
        break
      }
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100 -skip_last_gasp
  global_route -end_incremental
  foreach inst $held_buffers {
    $inst setDoNotTouch 0
  }
  repair_step "second threshold voltage swaps"
  set handle [open $swaps_file w]
  foreach inst [[block_of] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $masters $name] } {
      error "the threshold voltage swaps added $name"
    }
    if { [dict get $masters $name] != $master } {
      puts $handle [list $name $master]
    }
  }
  close $handle
}
set after [violation_counts]
set after_timing [timing_figures]

hold_clock_network 0

# GUARD
# The ECO is kept where its router leaves at most ten violations more than
# twice the route stage's (in run 20 its single pass left three to four
# times as many, in the hundreds), and where it brings timing nearer to
# closure. A few more markers than the route stage's are no reason to drop
# a closure: the buffer step routes again next and keeps its route only
# where it leaves no more, and in run 46 it took the slice's ECO from 40
# markers to 20, while run 46's top ECO, which took setup from -77.3 to
# +0.4 ps and hold from -23.4 to -4.6 ps, was dropped for 16 markers
# against 7, 12 of them in the same 3 um as the route stage's, at the
# corner of the sequencer's SRAM. The worst setup and hold misses
# together are smaller, and neither the setup nor the hold total negative
# slack grows. On the slice, a long-wire buffer from the repair, placed on
# wire-load estimates and then routed round the rotator strip, drove 60 fF
# and took setup from -82 to -428 ps at sign-off. A rule of no more than
# 5 ps worse on each rejected run 42's ECO, whose reroute left 23 router
# violations against 57 and setup -122.3 ps against -139.8 ps, with hold
# -24.3 ps against -18.5 ps as it then read.
set timing_line [format "ECO: setup WNS %.1f -> %.1f ps (TNS %.1f -> %.1f), hold WNS %.1f -> %.1f ps (TNS %.1f -> %.1f)" \
  [dict get $before_timing setup_wns] [dict get $after_timing setup_wns] \
  [dict get $before_timing setup_tns] [dict get $after_timing setup_tns] \
  [worst_hold $before_timing] [worst_hold $after_timing] \
  [hold_tns $before_timing] [hold_tns $after_timing]]
puts $timing_line
set route_drc_file $report_dir/6_route.drc.rpt
if { ![file exists $route_drc_file] } {
  error "the route stage's violation report $route_drc_file is missing"
}
set route_drc_count [regexp -all -line {^\s*violation type:} [read_file $route_drc_file]]
puts "ECO: router violations $route_drc_count -> $drc_count"
# A rejected ECO's database is kept beside the pass-through for reading.
file copy -force $level_dir/6_route_eco.odb $level_dir/6_route_eco.rejected.odb
set drc_allowed [expr { 2 * $route_drc_count + 10 }]
if { $drc_count > $drc_allowed } {
  set verdict [pass_through "its router left $drc_count violations against $route_drc_count (at most $drc_allowed kept)"]
} elseif { [worst_misses $after_timing] < [worst_misses $before_timing] } {
  set verdict [pass_through "it left the worst setup and hold misses larger"]
} elseif { [dict get $after_timing setup_tns] < [dict get $before_timing setup_tns] \
    || [hold_tns $after_timing] < [hold_tns $before_timing] } {
  set verdict [pass_through "it left more total negative slack"]
} else {
  set verdict "ECO: kept"
  file delete $level_dir/6_route_eco.rejected.odb
}
puts $verdict
stage_report 6_route_eco 1 [list "ECO: before $before" "ECO: after $after" $timing_line $verdict \
  "ECO: [llength $touched] nets touched ($clock_touched clock nets), every signal net but the clock's rewired ($rewired)" \
  "ECO: global route overflow $eco_overflow" \
  {*}$block_clock_lines {*}$trim_lines {*}$repair_lines "router violations $drc_count (of the ECO's own route)" "antenna violations $antennas"]
stage_image 6_route_eco
