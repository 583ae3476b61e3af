source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl
set ::clock_tree_built 1
load_stage 6_route_eco

# The slew and hold misses that the ECO's new wires leave are repaired here
# with buffers, and only the nets that the buffers touch are routed again,
# round the other wires. This runs in a session of its own: in the ECO's
# session, which had made a global route, the repair estimated the changed
# nets from global routes and stopped on one of them (RSZ-0074).
set_dont_use $dont_use_cells
set clock_layers [string trim [read_file $level_dir/6_route.clock_layers]]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.0
foreach {layer adjustment} [string trim [read_file $level_dir/6_route.layer_adjustments]] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

# A passed-through ECO left the route stage's database and violations.
set eco_report [read_file $report_dir/6_route_eco.txt]
set eco_kept [regexp -line {^ECO: kept} $eco_report]
if { $eco_kept } {
  set drc_file $report_dir/6_route_eco.drc.rpt
  set spef_file $level_dir/6_route_eco.spef
} else {
  set drc_file $report_dir/6_route.drc.rpt
  set spef_file $level_dir/6_route.spef
}

proc footprint { master } {
  regsub {_(L|R|SL)$} $master "" name
  return $name
}

# THRESHOLD VOLTAGE SWAPS
# The ECO's second setup round, made on its own extraction and applied here
# to the database that it saved with the router's patches.
set swaps_file $level_dir/6_route_eco.swaps
set swaps 0
set skipped 0
if { $eco_kept && [file exists $swaps_file] } {
  global_route -start_incremental
  foreach line [split [string trim [read_file $swaps_file]] \n] {
    if { $line == "" } {
      continue
    }
    lassign $line name master_name
    set inst [[block_of] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      error "swap $line names no instance or master"
    }
    # A swap to another cell of the same size would change the wires' pins.
    if { [footprint [[$inst getMaster] getName]] != [footprint $master_name] } {
      incr skipped
      continue
    }
    $inst swapMaster $master
    incr swaps
  }
  global_route -end_incremental
  save_stage 6_route_eco
}

# An extraction drops the router's patches from the session's database, so
# a database is saved before one, and the one loaded is timed on the SPEF
# that was extracted from it.
proc read_parasitics { spef } {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints_on_parasitics {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}

proc extract_to { spef } {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
}

proc misses { } {
  set figures [timing_figures]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures hold_wns [expr { min([dict get $figures hold_wns_slow], [dict get $figures hold_wns_fast]) }]
  dict set figures hold_tns [expr { [dict get $figures hold_tns_slow] + [dict get $figures hold_tns_fast] }]
  dict set figures worst [expr { min([dict get $figures setup_wns], 0.0) + min([dict get $figures hold_wns], 0.0) }]
  return $figures
}

proc misses_line { label figures } {
  return [format "ECO buffers: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS) %.1f ps (FF), %d slew pins" \
    $label [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns_slow] \
    [dict get $figures hold_wns_fast] [dict get $figures slew]]
}

proc violations { file } {
  if { ![file exists $file] } {
    error "the router's violation report $file is missing"
  }
  return [regexp -all -line {^\s*violation type:} [read_file $file]]
}

# TIMING ON THE ECO'S WIRES
read_parasitics $spef_file
set before [misses]
set lines [list "ECO buffers: $swaps threshold voltage swaps of the ECO applied, $skipped that change the cell left out" \
  [misses_line "before" $before]]
set drc_before [violations $drc_file]

proc finish { lines } {
  global report_dir
  set handle [open $report_dir/6_route_eco.txt a]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

if { [dict get $before slew] == 0 && [dict get $before hold_wns] >= 0 } {
  finish [concat $lines [list "ECO buffers: nothing to repair"]]
  exit
}

# CLOCK NETWORK
# Held as in the ECO: clock nets, the buffers that have only clock inputs,
# and every register and clock gate master.
set held_nets {}
set held_cells {}
foreach net [[block_of] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set clock_only 1
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && ([$input getNet] == "NULL" || [[$input getNet] getSigType] != "CLOCK") } {
        set clock_only 0
      }
    }
    if { $clock_only } {
      lappend held_cells $inst
    }
  }
}
if { [llength $held_nets] == 0 } {
  error "no net of the clock type: the clock network cannot be held"
}
foreach object [concat $held_nets [lsort -unique $held_cells]] {
  $object setDoNotTouch 1
}
set_dont_use {DFF* SDF* DHL* DLL* ICG*}

# REPAIR
proc net_pins { } {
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

set old_pins [net_pins]
set old_cells [dict create]
foreach inst [[block_of] getInsts] {
  dict set old_cells [$inst getName] [footprint [[$inst getMaster] getName]]
}

global_route -start_incremental
with_wide_legalization { repair_design -slew_margin 10 -cap_margin 10 }
with_wide_legalization { repair_hold }

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [[block_of] getInsts] {
  set name [$inst getName]
  if { [dict exists $old_cells $name] && [dict get $old_cells $name] == [footprint [[$inst getMaster] getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $wide_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
dict for {name pins} [net_pins] {
  if { ![dict exists $old_pins $name] || [dict get $old_pins $name] != $pins } {
    set net [[block_of] findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental

# ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a
# net that the repair did not touch, as it did on run 44's slice at a scan
# enable pin. That net loses its wires too and the route starts again.
set round_drc_file $report_dir/6_route_eco.buffers.drc.rpt
set route_log_file $report_dir/6_route_eco.buffers.droute.log
set access_nets {}
while { 1 } {
  file delete -force $round_drc_file
  if { ![catch { tee -file $route_log_file [list detailed_route -output_drc $round_drc_file \
      -verbose 1 -droute_end_iter 20] } route_error] } {
    break
  }
  set stop [lindex [split $route_error \n] 0]
  set pin ""
  regexp {DRT-1231\] Pin (\S+) does not have access point} [read_file $route_log_file] -> pin
  set net "NULL"
  if { $pin != "" && [llength $access_nets] < 5 } {
    set slash [string last / $pin]
    set inst [[block_of] findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst != "NULL" } {
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      if { $iterm != "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  if { $net == "NULL" || [lsearch -exact $access_nets [$net getName]] >= 0 } {
    finish [concat $lines [list "ECO buffers: the detailed route stopped ($stop); not kept"]]
    exit
  }
  lappend access_nets [$net getName]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
  puts "ECO buffers: the detailed route stopped at $pin without an access point; [$net getName] routed again"
}
if { [llength $access_nets] > 0 } {
  lappend lines "ECO buffers: nets routed again after the router found no access point: [join $access_nets {, }]"
}
set drc_after [violations $round_drc_file]
check_placement -verbose
global_connect
check_supply_pins
write_db $level_dir/6_route_eco.buffers.odb
extract_to $level_dir/6_route_eco.buffers.spef
set after [misses]
lappend lines [misses_line "after" $after] \
  "ECO buffers: $touched nets touched, router violations $drc_before -> $drc_after"

# GUARD
# Kept when the router leaves no more violations, fewer slew pins or the
# same, and timing no worse.
if { $drc_after <= $drc_before && [dict get $after slew] <= [dict get $before slew] \
    && [dict get $after worst] >= [dict get $before worst] \
    && [dict get $after setup_tns] >= [dict get $before setup_tns] \
    && [dict get $after hold_tns] >= [dict get $before hold_tns] } {
  file rename -force $level_dir/6_route_eco.buffers.odb $level_dir/6_route_eco.odb
  file copy -force $round_drc_file $report_dir/6_route_eco.drc.rpt
  lappend lines "ECO buffers: kept"
  if { !$eco_kept } {
    lappend lines "ECO buffers: the router count above is now the ECO's"
  }
} else {
  lappend lines "ECO buffers: not kept, the ECO's database stands"
}
finish $lines
