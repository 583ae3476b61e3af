# Macro columns from the outer (west) edge to the port edge:
#   syndromes (MY, R180) | rotator strip | ways (MY) | compare | list 0 (R0), list 1 (MY) | ports
# The syndrome SRAMs stand flush with the north and south edges and face the
# rotator strip, with their read data pins at the slice's outer edges. The four ways face the compare strip, as does variable list
# 0. Variable list 1 stands back to back with list 0 and faces the port strip.
# The SRAMs block M1 to M4, so the slice's only horizontal tracks past the way
# and list columns run in the bands above and below them. Both columns are
# centred, so that the pins north of the lists reach the west through the
# north band instead of running down the port strip.
# At four rotators a second syndrome column stands back to back with the
# ways and faces the rotator strip from the east.

proc macro_size { master } {
  set db [ord::get_db]
  set m [$db findMaster $master]
  return [list [expr { [$m getWidth] / 1e3 }] [expr { [$m getHeight] / 1e3 }]]
}

proc sorted_macros { master } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Lower-left corners of the macros for a given core size, in core coordinates.
proc slice_macro_plan { core_width core_height } {
  global macro_halo compare_strip port_strip list_gap
  lassign [macro_size fakeram7_64x256] syndrome_width syndrome_height
  lassign [macro_size fakeram7_128x64] way_width way_height
  lassign [macro_size fakeram_256x128] list_width list_height

  set syndromes [sorted_macros fakeram7_64x256]
  set ways [sorted_macros fakeram7_128x64]
  set lists [sorted_macros fakeram_256x128]

  # East part, placed from the port edge inward.
  set list1_x [expr { $core_width - $port_strip - $list_width }]
  set list0_x [expr { $list1_x - $list_gap - $list_width }]
  set way_x [expr { $list0_x - $compare_strip - $way_width }]
  set list_y [expr { ($core_height - $list_height) / 2 }]

  set plan {}
  set columns [list [list MY 0 [lrange $syndromes 0 1]]]
  if { [llength $syndromes] == 4 } {
    lappend columns [list R0 [expr { $way_x - 2 * $macro_halo - $syndrome_width }] [lrange $syndromes 2 3]]
  }
  # The north member of a column is flipped upside down, so that its read
  # data pins lie at its north end, beside the rotator logic that the placer
  # puts in the north band. Upright, its read data nets ran 37 um on average
  # (run 25, against 9 um for the south member) and the router's worst spot
  # lay along its pin edge.
  set flipped {MY R180 R0 MX}
  foreach column $columns {
    lassign $column orient x members
    lappend plan [list [lindex $members 0] $orient $x 0]
    lappend plan [list [lindex $members 1] [dict get $flipped $orient] $x [expr { $core_height - $syndrome_height }]]
  }

  set stack_height [expr { [llength $ways] * ($way_height + 2 * $macro_halo) - 2 * $macro_halo }]
  set y [expr { ($core_height + $stack_height) / 2 - $way_height }]
  foreach way $ways {
    lappend plan [list $way MY $way_x $y]
    set y [expr { $y - $way_height - 2 * $macro_halo }]
  }

  lappend plan [list [lindex $lists 0] R0 $list0_x $list_y]
  lappend plan [list [lindex $lists 1] MY $list1_x $list_y]
  return $plan
}

# Area that the macros and their halos take from the core.
proc plan_blocked_area { plan core_width core_height } {
  global macro_halo
  set boxes {}
  foreach entry $plan {
    lassign $entry name orient x y
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lassign [macro_size [$master getName]] width height
    lappend boxes [list \
      [expr { max(0.0, $x - $macro_halo) }] [expr { max(0.0, $y - $macro_halo) }] \
      [expr { min($core_width, $x + $width + $macro_halo) }] \
      [expr { min($core_height, $y + $height + $macro_halo) }]]
  }
  return [union_area $boxes]
}

# Width of the rows between the syndrome SRAM pins and the next column.
proc rotator_strip { plan } {
  global macro_halo
  lassign [macro_size fakeram7_64x256] syndrome_width
  set edges {}
  foreach entry $plan {
    lappend edges [lindex $entry 2]
  }
  set columns [lsort -real -unique $edges]
  return [expr { [lindex $columns 1] - $syndrome_width - 2 * $macro_halo }]
}

proc level_outline { logic_area } {
  global die_height die_width core_margin site min_rotator_strip pin_channel
  set core_height [expr { $die_height - 2 * $core_margin }]
  set trial_width 200.0
  set trial_plan [slice_macro_plan $trial_width $core_height]
  set blocked [plan_blocked_area $trial_plan $trial_width $core_height]
  set core_width [expr { ($logic_area + $blocked) / $core_height }]
  set min_width [expr { $trial_width + $min_rotator_strip - [rotator_strip $trial_plan] }]
  if { $core_width < $min_width } {
    puts [format "core width %.2f um raised to %.2f um for the rotator strip" $core_width $min_width]
    set core_width $min_width
  }
  set site_width 0.054
  set asked_width [expr { ceil(($core_width + 2 * $core_margin + $pin_channel) / (4 * $site_width)) * 4 * $site_width }]
  puts [format "die width %.2f um asked by the cell area, %.2f um frozen" $asked_width $die_width]
  return [list $die_width $die_height]
}

# Macro corners lie on the M4 and M5 track pitch, so the SRAM pins sit on tracks.
proc snap { value } {
  set pitch 0.048
  return [format %.3f [expr { floor($value / $pitch + 1e-6) * $pitch }]]
}

proc place_level_macros { } {
  global core_margin
  set core [[block_of] getCoreArea]
  set core_width [expr { [$core dx] / 1e3 }]
  set core_height [expr { [$core dy] / 1e3 }]
  foreach entry [slice_macro_plan $core_width $core_height] {
    lassign $entry name orient x y
    place_macro -macro_name $name -orientation $orient -exact \
      -location [list [snap [expr { $x + $core_margin }]] [snap [expr { $y + $core_margin }]]]
    align_pins_to_tracks [[block_of] findInst $name]
  }
}

# A flipped SRAM's pins lie half an M4 pitch off the tracks at a snapped
# corner (the router found no path to seven of them in run 26), so the
# macro is moved down onto the tracks.
proc align_pins_to_tracks { inst } {
  set layer [[[block_of] getTech] findLayer M4]
  set tracks [[[block_of] findTrackGrid $layer] getGridY]
  set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "SIGNAL" } {
      set box [$iterm getBBox]
      break
    }
  }
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set offset [expr { ($centre - [lindex $tracks 0]) % $pitch }]
  if { $offset != 0 } {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y - $offset }]
    $inst setPlacementStatus $status
    puts "[$inst getName] moved down [expr { $offset / 1e3 }] um onto the M4 tracks"
  }
}

# SYNDROME GAP
# The two members of a syndrome column take the same write data, so the
# placement repair branches the 256 write data nets at the column's pin edge
# in the gap between them (226 buffers in 3.5 um of width in run 46), and the
# rotator strip's nets turn round the south member's corner into the logic
# west of that edge. In run 46 the route stage left 39 of its 43 violations
# there, against the via stacks of the first two M5 strap pairs at the pin
# edge. The rows are cut back across the gap from 0.5 um behind the pin edge
# to 1 um past the halo, so that the halos of the two members join into one
# channel without cells, rails or via stacks.
proc cut_level_rows { } {
  global macro_halo
  set block [block_of]
  set columns [dict create]
  foreach name [sorted_macros fakeram7_64x256] {
    set inst [$block findInst $name]
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set halo [expr { round($macro_halo * 1000) }]
  dict for {x members} $columns {
    set members [lsort -command {apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }}} $members]
    lassign $members south north
    set box [$south getBBox]
    foreach iterm [$south getITerms] {
      if { [$iterm getSigType] == "SIGNAL" } {
        set pin [$iterm getBBox]
        break
      }
    }
    if { [$pin xMax] == [$box xMax] } {
      set keep_x0 [expr { [$box xMax] - 500 }]
      set keep_x1 [expr { [$box xMax] + $halo + 1000 }]
    } else {
      set keep_x0 [expr { [$box xMin] - $halo - 1000 }]
      set keep_x1 [expr { [$box xMin] + 500 }]
    }
    set keep_y0 [$box yMax]
    set keep_y1 [[$north getBBox] yMin]
    set cut 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] < $keep_y0 || [$row_box yMax] > $keep_y1 } {
        continue
      }
      if { [$row_box xMax] <= $keep_x0 || [$row_box xMin] >= $keep_x1 } {
        continue
      }
      set x0 [$row_box xMin]
      set x1 [$row_box xMax]
      set site [$row getSite]
      set site_width [$site getWidth]
      set orient [$row getOrient]
      set name [$row getName]
      odb::dbRow_destroy $row
      set west_sites [expr { ($keep_x0 - $x0) / $site_width }]
      if { $west_sites > 0 } {
        odb::dbRow_create $block ${name}_west $site $x0 [$row_box yMin] $orient HORIZONTAL $west_sites $site_width
      }
      set east_x [expr { $x0 + ($keep_x1 - $x0 + $site_width - 1) / $site_width * $site_width }]
      if { $east_x < $x1 } {
        odb::dbRow_create $block ${name}_east $site $east_x [$row_box yMin] $orient HORIZONTAL \
          [expr { ($x1 - $east_x) / $site_width }] $site_width
      }
      incr cut
    }
    puts [format "syndrome gap: %d rows cut from %.3f to %.3f um between %.3f and %.3f um" \
      $cut [expr { $keep_x0 / 1e3 }] [expr { $keep_x1 / 1e3 }] [expr { $keep_y0 / 1e3 }] [expr { $keep_y1 / 1e3 }]]
  }
}

# Every signal pin lies on the port edge, which faces the spine at the top.
# The list data ports stand level with the matching pins of variable list 1,
# which faces the port edge: write data at its write data pins, the match
# fields at the read data pins that they come from. Left to the pin placer,
# the write data ports gathered at the list's south-east corner (run 26),
# where the write data of both lists and the read data of list 0 turned
# into the south band.
proc list_aligned_pins { } {
  set pins {}
  for { set bit 0 } { $bit < 128 } { incr bit } {
    lappend pins "wr_data\[[expr { 64 + $bit }]\]" "wd_in\[$bit\]"
  }
  for { set bit 0 } { $bit < 96 } { incr bit } {
    lappend pins "match_vars\[$bit\]" "rd_out\[$bit\]"
  }
  for { set bit 0 } { $bit < 3 } { incr bit } {
    lappend pins "match_count\[$bit\]" "rd_out\[[expr { 96 + $bit }]\]"
  }
  for { set bit 0 } { $bit < 12 } { incr bit } {
    lappend pins "match_weight\[$bit\]" "rd_out\[[expr { 99 + $bit }]\]"
  }
  return $pins
}

proc place_level_pins { } {
  global pin_edge pin_layer
  set block [block_of]
  set die_x [expr { [[$block getDieArea] xMax] / 1e3 }]
  set list [$block findInst {u_lookup.g_list\[1\].u_list.u_macro}]
  if { $list == "NULL" } {
    error "variable list 1 not found for the aligned pins"
  }
  foreach {port terminal} [list_aligned_pins] {
    set iterm [$list findITerm $terminal]
    if { $iterm == "NULL" || [$block findBTerm $port] == "NULL" } {
      error "aligned pin $port or list pin $terminal not found"
    }
    set box [$iterm getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2e3 }]
    place_pin -pin_name $port -layer $pin_layer -location [list [expr { $die_x - 0.1 }] $y] \
      -pin_size {0.2 0.024} -force_to_die_boundary
  }

  set edges {left right top bottom}
  set excluded {}
  foreach edge $edges {
    if { $edge != $pin_edge } {
      lappend excluded -exclude $edge:*
    }
  }
  place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 2 -min_distance 0.192 {*}$excluded
}

# CHECKS
proc expected_pin_edge { name } {
  global pin_edge
  return $pin_edge
}

# Two slices and their channel must fit the slice pitch at the top.
proc check_level_floorplan { } {
  global slice_pitch max_channel
  set height [expr { [[[block_of] getDieArea] dy] / 1e3 }]
  set channel [expr { $slice_pitch - $height }]
  set text [format "slice height %.2f um leaves a %.2f um channel in the %.0f um pitch" $height $channel $slice_pitch]
  if { $channel < 0 || $channel > $max_channel } {
    fault $text
  } else {
    pass $text
  }
}
