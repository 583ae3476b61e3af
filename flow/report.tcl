# AREA OF A UNION OF RECTANGLES
proc union_area { boxes } {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr { $i + 1 }]]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr { $j + 1 }]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1 } {
          set area [expr { $area + ($xb - $xa) * ($yb - $ya) }]
          break
        }
      }
    }
  }
  return $area
}

proc rect_um { rect } {
  return [list [expr { [$rect xMin] / 1e3 }] [expr { [$rect yMin] / 1e3 }] \
    [expr { [$rect xMax] / 1e3 }] [expr { [$rect yMax] / 1e3 }]]
}

# UTILIZATION
# Standard-cell area, taps included and fill excluded, over the row area,
# which is the core less the macros, the hardened blocks, their halos and
# the plain channels.
proc utilization_figures { } {
  set block [block_of]
  lassign [rect_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + [$box dx] * [$box dy] / 1e6 }]
  }
  set core_area [expr { ($cx1 - $cx0) * ($cy1 - $cy0) }]
  return [dict create cell_area $cell_area macro_area $macro_area core_area $core_area \
    blocked_area [expr { $core_area - $row_area }] free_area $row_area \
    utilization [expr { $row_area > 0 ? $cell_area / $row_area : 0 }]]
}

# CELL COUNTS BY THRESHOLD VOLTAGE
proc cell_counts { } {
  set counts [dict create total 0 L 0 R 0 SL 0 flops 0 scan_flops 0 clock_gates 0 taps 0 macros 0 buffers 0]
  foreach inst [[block_of] getInsts] {
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      dict incr counts macros
      continue
    }
    if { [string match TAPCELL* $name] } {
      dict incr counts taps
      continue
    }
    if { [string match FILLER* $name] || [string match DECAP* $name] } {
      continue
    }
    dict incr counts total
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
      dict incr counts $vt
    }
    if { [regexp {^(DFF|SDF)} $name] } {
      dict incr counts flops
    }
    if { [string match SDF* $name] } {
      dict incr counts scan_flops
    }
    if { [string match ICG* $name] } {
      dict incr counts clock_gates
    }
    if { [regexp {^(BUF|HB)} $name] } {
      dict incr counts buffers
    }
  }
  return $counts
}

# MACRO LEGALITY
# Every macro lies inside the core, on the manufacturing grid, and
# overlaps no other macro.
proc check_macros { } {
  set block [block_of]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isPlaced] } {
      lappend faults "$name is not placed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
           || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { [llength $faults] > 0 } {
    error "illegal macros:\n[join $faults \n]"
  }
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a supply net.
proc check_supply_pins { } {
  set open {}
  foreach inst [[block_of] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $open] > 0 } {
    error "[llength $open] unconnected supply pins, first: [lrange $open 0 9]"
  }
}

# UNCONSTRAINED ENDPOINTS
proc check_constrained { } {
  tee -variable setup_messages -quiet \
    [list check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]
  if { [string trim $setup_messages] != "" } {
    puts $setup_messages
    error "check_setup found unconstrained or unclocked logic"
  }
}

# STAGE REPORT
proc timing_figures { } {
  set figures [dict create]
  dict set figures setup_wns [sta::worst_slack -max -corner slow]
  dict set figures setup_tns [sta::total_negative_slack -max -corner slow]
  foreach corner {slow fast} {
    dict set figures hold_wns_$corner [sta::worst_slack -min -corner $corner]
    dict set figures hold_tns_$corner [sta::total_negative_slack -min -corner $corner]
  }
  return $figures
}

proc stage_report { stage { timed 1 } { extra {} } } {
  global report_dir
  set handle [open $report_dir/$stage.txt w]
  set util [utilization_figures]
  set counts [cell_counts]
  set total [dict get $counts total]

  puts $handle "stage            $stage"
  puts $handle [format "die              %s" [rect_um [[block_of] getDieArea]]]
  puts $handle [format "core             %s" [rect_um [[block_of] getCoreArea]]]
  puts $handle [format "cell area        %.1f um2" [dict get $util cell_area]]
  puts $handle [format "macro area       %.1f um2" [dict get $util macro_area]]
  puts $handle [format "row area         %.1f um2 (core %.1f, macros, halos and channels %.1f)" \
    [dict get $util free_area] [dict get $util core_area] [dict get $util blocked_area]]
  puts $handle [format "utilization      %.1f %%" [expr { 100 * [dict get $util utilization] }]]
  puts $handle [format "cells            %d (taps %d, macros %d)" $total [dict get $counts taps] [dict get $counts macros]]
  foreach vt {L R SL} {
    puts $handle [format "  %-3s            %6d  %5.1f %%" $vt [dict get $counts $vt] \
      [expr { $total ? 100.0 * [dict get $counts $vt] / $total : 0 }]]
  }
  puts $handle [format "flops            %d (scan %d)" [dict get $counts flops] [dict get $counts scan_flops]]
  puts $handle [format "clock gates      %d" [dict get $counts clock_gates]]
  puts $handle [format "buffers          %d" [dict get $counts buffers]]
  if { $timed } {
    set timing [timing_figures]
    puts $handle [format "setup WNS slow   %.1f ps" [dict get $timing setup_wns]]
    puts $handle [format "setup TNS slow   %.1f ps" [dict get $timing setup_tns]]
    foreach corner {slow fast} {
      puts $handle [format "hold WNS %-4s    %.1f ps (TNS %.1f ps)" $corner \
        [dict get $timing hold_wns_$corner] [dict get $timing hold_tns_$corner]]
    }
  }
  foreach line $extra {
    puts $handle $line
  }
  close $handle

  if { $timed } {
    sta::redirect_file_begin $report_dir/$stage.paths.txt
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
    sta::redirect_file_end
  }
  puts [read_file $report_dir/$stage.txt]
}

proc read_file { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# LAYOUT PICTURE
# The supply nets are left out, since the grid would hide the cells.
proc stage_image { stage } {
  global report_dir
  save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/$stage.png
}
