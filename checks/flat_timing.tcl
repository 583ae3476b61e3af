source $::env(FLOW_DIR)/settings.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set work $::env(TIMING_WORK)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $work

# LIBRARIES
# The kit's clock gates give the falling arc from CLK a condition that
# disables the default arc when ENA or SE is held at 1, so a gate held open
# would pass no rising edge. A run-time copy without that condition keeps
# the registers behind it timed in shift.
proc mended { lib } {
  global work
  set handle [open $lib]
  set text [read $handle]
  close $handle
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $work/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

foreach lib [cell_libraries [dict get $corner_files $corner]] {
  if { [string match *_SEQ_* $lib] } {
    set lib [mended $lib]
  }
  read_liberty $lib
}
foreach macro $sram_masters {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsr_top

# PARASITICS
# Each slice instance gets the slice's own extraction under its path.
proc read_parasitics { spef args } {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $spef } reason]
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  if { $failed } {
    error "read_spef $spef: $reason"
  }
  if { [regexp -line {^.*(Warning|Error).*$} $messages line] } {
    error "read_spef $spef: $line"
  }
}
read_parasitics $::env(TOP_SPEF)
foreach slice $slices {
  read_parasitics $::env(SLICE_SPEF) -path $slice
}

# CONSTRAINTS
# After the clock tree the mode's SDC takes its port references from the
# propagated clocks, as in sign-off.
set ::clock_tree_built $::env(TIMING_PROPAGATED)
source constraints/tsr_top_$mode.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# REPORTS
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $work/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $work/hold_paths.txt
foreach slice $slices {
  report_checks -path_delay max -through [get_pins $slice/*] -digits 1 > $work/setup_$slice.txt
  report_checks -path_delay min -through [get_pins $slice/*] -digits 1 > $work/hold_$slice.txt
}
report_parasitic_annotation -report_unannotated > $work/annotation.txt
set handle [open $work/annotation.txt]
set annotation [read $handle]
close $handle
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
  error "report_parasitic_annotation gave no count"
}

# A driver without a load, such as an unused SRAM output, needs no parasitics.
set unannotated 0
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if { $name == "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    error "report_parasitic_annotation names $name, which is not a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr unannotated
  }
}
# CLOCK ARRIVALS BY LEVEL
# The slice port budgets count both levels from one mean arrival, so the
# mean of each slice instance's registers is set against the top's own.
if { $::clock_tree_built } {
  set latencies [::clock_arrival::latencies $sram_masters]
  if { ![dict exists $latencies clk] } {
    error "no register clock latency for clk"
  }
  set sums [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    set group top
    foreach slice $slices {
      if { [string match $slice/* $name] } {
        set group $slice
      }
    }
    set value [expr { [lindex [dict values $corners] 0] * 1e12 }]
    dict incr counts $group
    if { ![dict exists $sums $group] } {
      dict set sums $group 0.0
    }
    dict set sums $group [expr { [dict get $sums $group] + $value }]
  }
  set top_mean [expr { [dict get $sums top] / [dict get $counts top] }]
  set clock_line [format "CLOCKS %s %s top %.1f" $mode $corner $top_mean]
  foreach slice $slices {
    if { ![dict exists $sums $slice] } {
      error "no register of $slice on clk"
    }
    set slice_mean [expr { [dict get $sums $slice] / [dict get $counts $slice] }]
    append clock_line [format " %s %.1f" $slice [expr { $slice_mean - $top_mean }]]
  }
  puts $clock_line
}
puts [format "TIMING %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f unannotated %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
