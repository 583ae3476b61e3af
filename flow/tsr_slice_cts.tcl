# PORT EDGE FEED
# The clock leaves east of the SRAMs, at the port edge, get a tree of their
# own fed from the clock port, which lies at that edge. Fed from the main
# tree's buffers west of the variable-list SRAMs, which block M4, their
# clock went round the lists' north end once routed (run 43:
# clknet_4_13_0_clk_regs, 157 um of wire for pins 47 um apart), which the
# tree's estimate does not see: 121.8 ps of port skew at sign-off against
# 36.1 ps on the estimate. Delay buffers ahead of the feed bring the port
# edge's registers to the mean arrival.
set macro_east 0
foreach inst [[block_of] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_east [expr { max($macro_east, [[$inst getBBox] xMax]) }]
  }
}
set edge_x [expr { $macro_east + round($macro_halo * 1000) }]
set edge_leaves {}
foreach leaf [leaf_buffers $test_clock] {
  if { [lindex [$leaf getLocation] 0] > $edge_x } {
    lappend edge_leaves $leaf
  }
}
if { [llength $edge_leaves] == 0 } {
  error "no clock leaf lies east of the SRAMs"
}
set edge_registers {}
foreach leaf $edge_leaves {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend edge_registers [[$iterm getInst] getName]
    }
  }
}
set clock_source [[[block_of] findBTerm $test_clock] getNet]
set feed_master [[lindex $edge_leaves 0] getMaster]

proc new_clock_buffer { name master net_name x y } {
  set buffer [odb::dbInst_create [block_of] $master $name]
  set net [odb::dbNet_create [block_of] $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# Branches of eight leaves each, grouped by height.
set leaves_per_branch 8
set by_height [lsort -command {apply {{a b} {expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }}}} $edge_leaves]
set branches {}
for { set first 0 } { $first < [llength $by_height] } { incr first $leaves_per_branch } {
  set group [lrange $by_height $first [expr { $first + $leaves_per_branch - 1 }]]
  set index [expr { [llength $branches] + 1 }]
  set branch [new_clock_buffer port_edge_branch_$index $feed_master port_edge_branch_net_$index {*}[centre $group]]
  set branch_net [[$branch findITerm Y] getNet]
  foreach leaf $group {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $branch_net
  }
  lappend branches $branch
}
set feed_root [new_clock_buffer port_edge_root $feed_master port_edge_root_net {*}[centre $branches]]
foreach branch $branches {
  [$branch findITerm A] connect [[$feed_root findITerm Y] getNet]
}
[$feed_root findITerm A] connect $clock_source

proc edge_offset { registers } {
  global test_clock
  lassign [::clock_arrival::measure $test_clock] name arrivals means
  set sum 0.0
  set count 0
  dict for {pin corners} $arrivals {
    if { [lsearch -exact $registers [get_full_name [$pin instance]]] >= 0 } {
      set sum [expr { $sum + [dict get $corners slow] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no port edge register has a clock arrival"
  }
  return [expr { ($sum / $count - [dict get $means slow]) * 1e12 }]
}

# Each delay buffer goes in ahead of the feed's root while the port edge's
# registers clock more than half a buffer early.
estimate_parasitics -placement
set edge_offset [edge_offset $edge_registers]
set delays 0
set feed_input [$feed_root findITerm A]
lassign [$feed_root getLocation] root_x root_y
while { $edge_offset < -15.0 } {
  if { $delays == 16 } {
    error "the port edge feed is still [format %.1f $edge_offset] ps early after $delays delay buffers"
  }
  incr delays
  set delay [new_clock_buffer port_edge_delay_$delays $feed_master port_edge_delay_net_$delays $root_x $root_y]
  set upstream [$feed_input getNet]
  $feed_input disconnect
  [$delay findITerm A] connect $upstream
  $feed_input connect [[$delay findITerm Y] getNet]
  set feed_input [$delay findITerm A]
  estimate_parasitics -placement
  set edge_offset [edge_offset $edge_registers]
}
legalize
estimate_parasitics -placement
puts [format "port edge feed: %d leaves on %d branches, %d delay buffers, its %d registers %.1f ps from the mean (slow)" \
  [llength $edge_leaves] [llength $branches] $delays [llength $edge_registers] [edge_offset $edge_registers]]
