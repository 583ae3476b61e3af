# DATABASE
set database build/tsr_top/3_pdn.odb
if {[info exists ::env(BUMP_DB)]} {
  set database $::env(BUMP_DB)
}
read_db $database

# BUMP SITES
# The grid script records the bump plan in the database (pitch and the centre
# of the VDD bump at the origin), so that the bumps and the straps under them
# come from one definition. VDD and VSS alternate in a checkerboard, and every
# bump whose pad lies inside the die is used. Each bump is a 16 um pad.
set pad 16.0
set layer M9

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach name {bump_pitch bump_x bump_y} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    error "gen_bumps: $database has no $name; the bump plan is written by flow/tsr_top_pdn.tcl"
  }
  set $name [$property getValue]
}
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]
set half [expr {$pad / 2}]

set sites {}
set first_column [expr {int(ceil(($die_left + $half - $bump_x) / $bump_pitch))}]
set last_column [expr {int(floor(($die_right - $half - $bump_x) / $bump_pitch))}]
set first_row [expr {int(ceil(($die_bottom + $half - $bump_y) / $bump_pitch))}]
set last_row [expr {int(floor(($die_top - $half - $bump_y) / $bump_pitch))}]
for {set column $first_column} {$column <= $last_column} {incr column} {
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend sites [list $net [expr {$bump_x + $column * $bump_pitch}] [expr {$bump_y + $row * $bump_pitch}]]
  }
}

# STRAPS
proc straps {block net_name layer_name units} {
  set found {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "gen_bumps: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  return $found
}

set straps(VDD) [straps $block VDD $layer $units]
set straps(VSS) [straps $block VSS $layer $units]

# FEED POINTS
# A bump feeds every strap of its own net whose full width lies under its
# pad. The sign-off takes each point as a square as wide as the strap, so
# the points are spaced one strap width apart along the strap, and together
# they cover the part of the strap under the pad.
set points(VDD) {}
set points(VSS) {}
set missing {}
foreach site $sites {
  lassign $site net x y
  set fed 0
  foreach strap $straps($net) {
    lassign $strap left bottom right top
    if {$left < $x - $half || $right > $x + $half} continue
    set overlap_bottom [expr {max($bottom, $y - $half)}]
    set overlap_top [expr {min($top, $y + $half)}]
    set width [expr {$right - $left}]
    set count [expr {int(floor(($overlap_top - $overlap_bottom) / $width + 1e-6))}]
    set first [expr {($overlap_bottom + $overlap_top - ($count - 1) * $width) / 2}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points($net) [format {["%s", %.3f, %.3f]} $layer [expr {($left + $right) / 2}] \
                                [expr {$first + $index * $width}]]
      set fed 1
    }
  }
  if {!$fed} {
    lappend missing "$net bump at ($x, $y)"
  }
}

# A bump with no strap of its net below it means the grid and the bump plan disagree.
if {[llength $missing]} {
  error "gen_bumps: no $layer strap under [join $missing {, }]"
}

# CONFIGURATION
set config signoff/tsr_top.toml
set handle [open $config r]
set text [read $handle]
close $handle
set marker "# BUMPS\n"
set start [string first $marker $text]
if {$start >= 0} {
  set text [string range $text 0 [expr {$start - 1}]]
}
append text $marker
append text "# Written by signoff/gen_bumps.tcl from $database.\n"
append text "\[power.sources\]\n"
append text "VDD = \[\n  [join $points(VDD) ",\n  "],\n\]\n"
append text "VSS = \[\n  [join $points(VSS) ",\n  "],\n\]\n"
set handle [open $config w]
puts -nonewline $handle $text
close $handle
puts "gen_bumps: [llength $sites] bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
