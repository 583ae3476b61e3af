# MASK OUTPUT CLOCK
# The tree builder balances the gated branch of the mask builder's output
# registers coarsely against the free tree: in run 35 those registers, which
# drive the mask stream's ports, were clocked 47.5 ps before the registers'
# mean at SS (the worst 52.5 ps on global routes), beyond the 47 ps that the
# port registers are allowed. Delay
# buffers go in front of the gate's clock pin, one at a time, until the
# branch's mean lies within 10 ps of the registers' mean at SS.
proc gated_registers { gate } {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [regexp {^(DFF|SDF)} $master] } {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# The mean is taken first, since it brings the arrivals up to date.
proc branch_offset { pins corner } {
  global test_clock
  set mean [mean_clock_arrival $test_clock $corner]
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrivals [dict get [::clock_arrival::at_vertex $vertex rise] $test_clock]
    set total [expr { $total + [dict get $arrivals $corner] * 1e12 }]
  }
  return [expr { $total / [llength $pins] - $mean }]
}

set gate [[block_of] findInst u_mask_builder.u_out_gate.u_icg]
if { $gate == "NULL" } {
  error "the mask builder's output clock gate is missing"
}
set gated [gated_registers $gate]
if { [llength $gated] == 0 } {
  error "no register behind the mask builder's output clock gate"
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set branch_tolerance 10.0
set max_delay_buffers 8
set offset [branch_offset $gated slow]
puts [format "mask output branch: %d registers, %.1f ps from the mean at SS" [llength $gated] $offset]
set added 0
while { $offset < -$branch_tolerance && $added < $max_delay_buffers } {
  incr added
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  set buffer [odb::dbInst_create [block_of] $delay_master mask_clock_delay_$added]
  set net [odb::dbNet_create [block_of] mask_clock_delay_net_$added]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  legalize
  estimate_parasitics -placement
  set offset [branch_offset $gated slow]
  puts [format "mask output branch: %d delay buffers, %.1f ps from the mean at SS, %.1f ps at FF" \
    $added $offset [branch_offset $gated fast]]
}
if { $offset < -$branch_tolerance } {
  puts [format "mask output branch still %.1f ps early after %d delay buffers" $offset $added]
}

# SLICE CLOCK PINS
# The tree builder clocks each slice's pin against a latency of its own,
# which left the slices' registers 53 to 93 ps before the top's at SS in
# run 47. Each pin is balanced here, on placement estimates, so that the
# repair, the router and the ECO all see the balanced clock.
source $::env(FLOW_DIR)/block_clock.tcl
balance_block_clocks 1
global_connect
legalize
