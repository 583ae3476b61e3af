# DATABASE
set database build/tsr_top/3_pdn.odb
if {[info exists ::env(BUMP_DB)]} {
  set database $::env(BUMP_DB)
}
read_db $database

# BUMP SITES
# VDD and VSS alternate in a checkerboard on a 50 um grid that starts half a
# pitch in from the die's lower left corner. Each bump is a 16 um pad.
set pitch 50.0
set offset 25.0
set pad 16.0
set layer M9

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]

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
# Every strap of the bump's net under its pad is fed at the middle of the overlap.
set points(VDD) {}
set points(VSS) {}
set missing {}
set half [expr {$pad / 2}]
for {set column 0} {$die_left + $offset + $column * $pitch + $half <= $die_right} {incr column} {
  for {set row 0} {$die_bottom + $offset + $row * $pitch + $half <= $die_top} {incr row} {
    set x [expr {$die_left + $offset + $column * $pitch}]
    set y [expr {$die_bottom + $offset + $row * $pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap left bottom right top
      set overlap_left [expr {max($left, $x - $half)}]
      set overlap_right [expr {min($right, $x + $half)}]
      set overlap_bottom [expr {max($bottom, $y - $half)}]
      set overlap_top [expr {min($top, $y + $half)}]
      if {$overlap_left >= $overlap_right || $overlap_bottom >= $overlap_top} continue
      lappend points($net) [format {["%s", %.3f, %.3f]} $layer \
                                [expr {($overlap_left + $overlap_right) / 2}] [expr {($overlap_bottom + $overlap_top) / 2}]]
      set fed 1
    }
    if {!$fed} {
      lappend missing "$net bump at ($x, $y)"
    }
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
append text "\[power\]\n"
append text "sources.VDD = \[\n  [join $points(VDD) ",\n  "],\n\]\n"
append text "sources.VSS = \[\n  [join $points(VSS) ",\n  "],\n\]\n"
set handle [open $config w]
puts -nonewline $handle $text
close $handle
puts "gen_bumps: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
