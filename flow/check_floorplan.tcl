source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_floorplan.tcl

read_libraries
read_db $::env(CHECK_DB)
set block [block_of]
set faults {}
set passes {}

proc fault { text } {
  global faults
  lappend faults $text
}

proc pass { text } {
  global passes
  lappend passes $text
}

proc um { value } {
  return [expr { $value / 1e3 }]
}

# UTILIZATION
# The target holds for the finished level, so the placed design stands below
# it by the clock tree's allowance.
set util [dict get [utilization_figures] utilization]
set placed_target [expr { $target_utilization / $tree_allowance }]
set deviation [expr { abs($util - $placed_target) }]
set text [format "utilization %.1f %% against %.1f %% +- %.0f (%.0f %% finished)" \
  [expr { 100 * $util }] [expr { 100 * $placed_target }] [expr { 100 * $utilization_tolerance }] \
  [expr { 100 * $target_utilization }]]
if { $deviation > $utilization_tolerance } {
  fault $text
} else {
  pass $text
}

# KEEP-OUTS
# No row and no standard cell lies inside a macro or block halo.
set halo [expr { round($macro_halo * 1e3) }]
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
      [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
proc inside_keepout { box } {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      return $name
    }
  }
  return ""
}
set intruders {}
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox]]
  if { $name != "" } {
    lappend intruders "row [$row getName] in the halo of $name"
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    set name [inside_keepout [$inst getBBox]]
    if { $name != "" } {
      lappend intruders "cell [$inst getName] in the halo of $name"
    }
  }
}
if { [llength $keepouts] == 0 } {
  fault "no macro or block found"
} elseif { [llength $intruders] > 0 } {
  foreach line [lrange $intruders 0 9] {
    fault "halo intruded: $line"
  }
  fault "[llength $intruders] rows and cells lie in halos"
} else {
  pass "halos of [llength $keepouts] macros and blocks free of rows and cells"
}

# PIN SIDES
proc pin_edge_of { bterm } {
  global block
  set die [$block getDieArea]
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box xMin] <= [$die xMin] } { lappend edges left }
      if { [$box xMax] >= [$die xMax] } { lappend edges right }
      if { [$box yMin] <= [$die yMin] } { lappend edges bottom }
      if { [$box yMax] >= [$die yMax] } { lappend edges top }
    }
  }
  return [lsort -unique $edges]
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected [expected_pin_edge $name]
  set edges [pin_edge_of $bterm]
  incr checked
  if { $edges != [list $expected] } {
    fault "pin $name lies on '$edges', expected $expected"
    incr misplaced
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if { $layer > [[[[ord::get_db] getTech] findLayer $max_route_layer] getRoutingLevel] } {
        fault "pin $name is on [[$box getTechLayer] getName], above $max_route_layer"
        incr misplaced
      }
    }
  }
}
if { $misplaced == 0 } {
  pass "$checked signal pins on their edges and at most on $max_route_layer"
}

# MACRO ORIENTATION
# Every SRAM has its pins on one vertical edge, so its orientation must
# be one that keeps them upright, and the edge must face rows of logic.
set rows_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc rows_beside { x0 y0 x1 y1 } {
  global rows_boxes
  foreach box $rows_boxes {
    lassign $box a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 1
    }
  }
  return 0
}
set bad_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [lsearch -exact $macro_masters [$master getName]] < 0 } {
    continue
  }
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if { $orient ni $macro_orientations } {
    fault "[$inst getName] is $orient, allowed: $macro_orientations"
    incr bad_macros
    continue
  }
  set reach [expr { $halo + 3000 }]
  if { $orient in {R0 MX} } {
    set facing [rows_beside [expr { [$box xMin] - $reach }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set facing [rows_beside [$box xMax] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]]
  }
  if { !$facing } {
    fault "[$inst getName] ($orient) has its pins toward no logic"
    incr bad_macros
  }
}
if { $bad_macros == 0 } {
  pass "SRAMs upright with their pins facing logic"
}
check_level_floorplan

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SI pins.
proc follow_to_scan_input { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      lappend found $inst
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend found {*}[follow_to_scan_input [iterm_net $inst Y]]
    }
  }
  return $found
}
proc reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      if { [reaches_port [iterm_net $inst Y] $port] } {
        return 1
      }
    }
  }
  return 0
}

set chain_faults 0
set in_chains 0
set longest 0
set chain_count 0
foreach domain $scan_domains {
  lassign $domain port count first
  for { set index $first } { $index < $first + $count } { incr index } {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set clocks {}
    while { $net != "NULL" } {
      set next [follow_to_scan_input $net]
      if { [llength $next] == 0 } {
        break
      }
      if { [llength $next] > 1 } {
        fault "chain $index forks after [llength $flops] flops"
        incr chain_faults
        break
      }
      set flop [lindex $next 0]
      lappend flops $flop
      lappend clocks [clock_port $flop]
      set net [iterm_net $flop QN]
      if { [llength $flops] > 10000 } {
        break
      }
    }
    incr chain_count
    set length [llength $flops]
    set longest [expr { max($longest, $length) }]
    incr in_chains $length
    if { $length == 0 } {
      fault "chain $index is empty"
      incr chain_faults
      continue
    }
    if { $length > $max_chain_length } {
      fault "chain $index has $length flops, more than $max_chain_length"
      incr chain_faults
    }
    if { [llength [lsort -unique $clocks]] != 1 || [lindex $clocks 0] != $port } {
      fault "chain $index mixes clocks [lsort -unique $clocks], expected $port"
      incr chain_faults
    }
    set last [lindex $flops end]
    if { [is_synchronizer_first_stage $last] } {
      fault "chain $index ends on synchronizer stage [$last getName]"
      incr chain_faults
    }
    if { ![reaches_port $net "scan_out\[$index\]"] } {
      fault "chain $index does not end on scan_out\[$index\]"
      incr chain_faults
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $in_chains != $scan_flops } {
  fault "$scan_flops scan flops but $in_chains in chains"
  incr chain_faults
}
if { $chain_faults == 0 } {
  pass "$chain_count chains hold all $scan_flops scan flops, longest $longest, one clock each"
}

# ROUTING LAYERS
# The flow's layer limits must equal the specification's.
set limits_file $::env(LIMITS_FILE)
set handle [open $limits_file]
set limits [read $handle]
close $handle
foreach {key setting} [list top_layer $max_route_layer top_supply_layer $max_supply_layer] {
  if { ![regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $limits -> limit] } {
    fault "$limits_file gives no $key"
  } elseif { $limit != $setting } {
    fault "flow uses $setting where the specification's $key is $limit"
  } else {
    pass "$key $setting as specified"
  }
}
set top_level [[[[ord::get_db] getTech] findLayer $max_route_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
      incr high_wires
      fault "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
if { $high_wires == 0 } {
  pass "no signal wire above $max_route_layer"
}

# VERDICT
foreach line $passes {
  puts "PASS  $line"
}
foreach line $faults {
  puts "FAIL  $line"
}
if { [llength $faults] > 0 } {
  error "check_floorplan: [llength $faults] faults in $::env(CHECK_DB)"
}
puts "check_floorplan: all [llength $passes] checks pass for $::env(CHECK_DB)"
