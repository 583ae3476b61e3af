# West slices R0 and east slices MY, so that one abstract serves all four
# with its ports toward the spine. The spine holds the top logic and its
# SRAMs: the two flip-mask buffers side by side above the stream logic at
# the south end, facing each other across the mask builder, and the column
# table at the north end.

proc snap { value } {
  set pitch 0.048
  return [format %.3f [expr { floor($value / $pitch + 1e-6) * $pitch }]]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  return [list [expr { [$master getWidth] / 1e3 }] [expr { [$master getHeight] / 1e3 }]]
}

proc instances_of { master } {
  set names {}
  foreach inst [[block_of] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# The spine lies between the slices' halos. Before the slices are placed its
# width is the one that level_outline found.
proc spine_geometry { } {
  global spine_width core_margin macro_halo
  lassign [master_size tsr_slice] slice_width slice_height
  set x0 [expr { $core_margin + $slice_width + $macro_halo }]
  if { [info exists spine_width] } {
    return [list $x0 [expr { $x0 + $spine_width }] $slice_width $slice_height]
  }
  set x1 1e9
  foreach inst [[block_of] getInsts] {
    if { [[$inst getMaster] getName] == "tsr_slice" && [$inst getOrient] == "MY" } {
      set x1 [expr { min($x1, [[$inst getBBox] xMin] / 1e3 - $macro_halo) }]
    }
  }
  return [list $x0 $x1 $slice_width $slice_height]
}

proc level_outline { logic_area } {
  global spine_width core_margin macro_halo slice_pitch
  lassign [master_size tsr_slice] slice_width slice_height
  lassign [master_size fakeram7_256x256] mask_width mask_height
  lassign [master_size fakeram_256x64] table_width table_height
  set core_height [expr { $slice_pitch + $slice_height }]

  set sram_area [expr { 2 * ($mask_width + 2 * $macro_halo) * ($mask_height + 2 * $macro_halo) \
    + ($table_width + 2 * $macro_halo) * ($table_height + 2 * $macro_halo) }]
  set spine_width [expr { ($logic_area + $sram_area) / $core_height }]
  set spine_width [expr { ceil($spine_width / 0.432) * 0.432 }]

  set die_width [expr { 2 * $core_margin + 2 * $slice_width + 2 * $macro_halo + $spine_width }]
  set die_width [expr { ceil($die_width / 0.432) * 0.432 }]
  set spine_width [expr { $die_width - 2 * $core_margin - 2 * $slice_width - 2 * $macro_halo }]
  set die_height [expr { ceil($core_height / 0.27 - 1e-6) * 0.27 + 2 * $core_margin }]
  return [list $die_width $die_height]
}

proc place_level_macros { } {
  global core_margin macro_halo slice_pitch stream_space
  lassign [spine_geometry] spine_x0 spine_x1 slice_width slice_height
  set core [[block_of] getCoreArea]
  set core_top [expr { [$core yMax] / 1e3 }]

  # SLICES
  set slices [instances_of tsr_slice]
  set east_x [expr { $spine_x1 + $macro_halo }]
  set places [list \
    [list $core_margin $core_margin R0] \
    [list $core_margin [expr { $core_margin + $slice_pitch }] R0] \
    [list $east_x $core_margin MY] \
    [list $east_x [expr { $core_margin + $slice_pitch }] MY]]
  foreach slice $slices place $places {
    lassign $place x y orient
    place_macro -macro_name $slice -orientation $orient -exact -location [list [snap $x] [snap $y]]
  }

  # SPINE SRAMS
  lassign [master_size fakeram7_256x256] mask_width mask_height
  lassign [master_size fakeram_256x64] table_width table_height
  set masks [instances_of fakeram7_256x256]
  set y [expr { $core_margin + $stream_space }]
  place_macro -macro_name [lindex $masks 0] -orientation MY -exact \
    -location [list [snap [expr { $spine_x0 + $macro_halo }]] [snap $y]]
  place_macro -macro_name [lindex $masks 1] -orientation R0 -exact \
    -location [list [snap [expr { $spine_x1 - $macro_halo - $mask_width }]] [snap $y]]
  set centre [expr { ($spine_x0 + $spine_x1) / 2 }]
  set table [lindex [instances_of fakeram_256x64] 0]
  place_macro -macro_name $table -orientation MY -exact \
    -location [list [snap [expr { $centre - $table_width / 2 }]] [snap [expr { $core_top - $table_height }]]]

  # SPINE ROWS
  # Rows exist only in the spine, so the channels stay plain.
  set block [block_of]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x0 [expr { int(ceil($spine_x0 * 1e3 / $site_width)) * $site_width }]
  set x1 [expr { int(floor($spine_x1 * 1e3 / $site_width)) * $site_width }]
  set sites [expr { ($x1 - $x0) / $site_width }]
  foreach row [$block getRows] {
    set site [$row getSite]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
  }

  # TABLE CORNER
  # The table's read and write data leave its east pins and turn south past
  # its south-east corner, through the ranker's list logic. In runs 46 and 47
  # the route stage left most of its violations and shorts there, against
  # the rail via stacks. The rows are cut back from that corner, so that it
  # holds no cells, rails or via stacks.
  set corner [[$block findInst $table] getBBox]
  set keep_x0 [expr { [$corner xMax] - 3000 }]
  set keep_x1 [expr { [$corner xMax] + 6000 }]
  set keep_y0 [expr { [$corner yMin] - 8000 }]
  set keep_y1 [expr { [$corner yMin] + 2000 }]
  set west_sites [expr { ($keep_x0 - $x0) / $site_width }]
  set east_x [expr { $x0 + ($keep_x1 - $x0 + $site_width - 1) / $site_width * $site_width }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 } {
      continue
    }
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x0 [$box yMin] $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL \
      [expr { ($x1 - $east_x) / $site_width }] $site_width
  }
}

# PINS
# Streams on M5 along the spine's south edge in the frozen order, register
# and test ports on M4 and M6 in the west channel.
proc place_level_pins { } {
  global south_pins west_pins core_margin slice_pitch macro_halo
  lassign [spine_geometry] spine_x0 spine_x1 slice_width slice_height
  set tech [[ord::get_db] getTech]

  set pitch 0.096
  set span [expr { ([llength $south_pins] - 1) * $pitch }]
  set x [expr { round((($spine_x0 + $spine_x1) / 2 - $span / 2 - 0.012) / 0.048) * 0.048 + 0.012 }]
  foreach pin $south_pins {
    place_pin -pin_name $pin -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }

  set channel_bottom [expr { $core_margin + $slice_height + 0.3 }]
  set channel_top [expr { $core_margin + $slice_pitch - 0.3 }]
  # Every track of M4 and M6 is a slot, and the pins are spread evenly over
  # them, since the channel is only a few microns high.
  set slots {}
  foreach {layer offset pitch height} {M4 0.012 0.048 0.024 M6 0.016 0.064 0.032} {
    set y [expr { ceil(($channel_bottom - $offset) / $pitch) * $pitch + $offset }]
    while { $y < $channel_top } {
      lappend slots [list $y $layer $height]
      set y [expr { $y + $pitch }]
    }
  }
  set slots [lsort -real -index 0 $slots]
  if { [llength $slots] < [llength $west_pins] } {
    error "the west channel holds [llength $slots] pins, [llength $west_pins] needed"
  }
  set step [expr { double([llength $slots]) / [llength $west_pins] }]
  set index 0
  foreach pin $west_pins {
    lassign [lindex $slots [expr { int($index * $step) }]] y layer height
    incr index
    place_pin -pin_name $pin -layer $layer -location [list 0.1 $y] -pin_size [list 0.2 $height] -force_to_die_boundary
  }
}

# RANKER ARRIVAL REGISTERS
# Every bit of an arriving key drives the compares of all sixteen list
# entries, while its register takes its input from the slice port. Global
# placement left u_ranker.arrival_weight[33] 90 um south of all 40 of its
# loads in run 22, and that compare missed setup by 84.7 ps after extraction
# with 566 ps to spare at the register's input. Each key register is moved
# to the centre of the cells that it reaches through inverters and buffers,
# and the legalization that follows finds it a site.
proc register_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {^(INV|BUF)} [[$inst getMaster] getName]] } {
      lappend loads $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set loads [concat $loads [register_loads [$output getNet]]]
      }
    }
  }
  return $loads
}

proc place_level_registers { } {
  set moved 0
  set distance 0.0
  foreach inst [[block_of] getInsts] {
    if { ![regexp {^u_ranker\.arrival_(weight|column|offset)\\?\[} [$inst getName]] } {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set loads [concat $loads [register_loads [$iterm getNet]]]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set x_sum 0.0
    set y_sum 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
    }
    set master [$inst getMaster]
    set x [expr { round($x_sum / [llength $loads] - [$master getWidth] / 2.0) }]
    set y [expr { round($y_sum / [llength $loads] - [$master getHeight] / 2.0) }]
    lassign [$inst getLocation] old_x old_y
    set distance [expr { $distance + (abs($x - $old_x) + abs($y - $old_y)) / 1e3 }]
    $inst setLocation $x $y
    incr moved
  }
  if { $moved == 0 } {
    error "no ranker arrival register found to place"
  }
  puts [format "ranker arrival registers moved: %d, %.1f um each on average" $moved [expr { $distance / $moved }]]
}

# CHECKS
proc expected_pin_edge { name } {
  global south_pins
  if { [lsearch -exact $south_pins $name] >= 0 } {
    return bottom
  }
  return left
}

# Slices: east pair mirrored, a plain channel of at most the limit between
# north and south, and the planned north-south pitch.
proc check_level_floorplan { } {
  global max_channel slice_pitch
  set slices {}
  foreach inst [[block_of] getInsts] {
    if { [[$inst getMaster] getName] == "tsr_slice" } {
      lappend slices $inst
    }
  }
  set die [[block_of] getDieArea]
  set die_centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set faults 0
  foreach slice $slices {
    set box [$slice getBBox]
    set expected [expr { ([$box xMin] + [$box xMax]) / 2 < $die_centre ? "R0" : "MY" }]
    if { [$slice getOrient] != $expected } {
      fault "[$slice getName] is [$slice getOrient], expected $expected"
      incr faults
    }
    foreach other $slices {
      set other_box [$other getBBox]
      if { $other == $slice || [$other_box xMin] != [$box xMin] || [$other_box yMin] <= [$box yMin] } {
        continue
      }
      set channel [expr { ([$other_box yMin] - [$box yMax]) / 1e3 }]
      set pitch [expr { ([$other_box yMin] - [$box yMin]) / 1e3 }]
      if { $channel > $max_channel } {
        fault [format "channel above %s is %.2f um" [$slice getName] $channel]
        incr faults
      }
      if { abs($pitch - $slice_pitch) > 0.001 } {
        fault [format "slice pitch above %s is %.3f um" [$slice getName] $pitch]
        incr faults
      }
    }
  }
  if { [llength $slices] != 4 } {
    fault "[llength $slices] slices placed"
  } elseif { $faults == 0 } {
    pass [format "4 slices, east pair mirrored, channels at most %.0f um, pitch %.1f um" $max_channel $slice_pitch]
  }
}
