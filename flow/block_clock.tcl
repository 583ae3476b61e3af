# BLOCK CLOCK PINS
# The slice port budgets count both levels from one mean clock arrival, but
# the tree builder clocks a block's pin against a latency of its own: in run
# 47 the slices' registers came 53 to 93 ps before the top's mean at SS. The
# block's views give its registers' mean arrival behind the pin for each
# corner (<master>_<corner>.clock), and each pin gets a driver of its own
# with delay cells in front of it, all placed by the tree's leaf. A delay
# cell slows SS about twice as much as FF, while the two trees scale apart
# between the corners, so each cell is the one that leaves the worse of the
# two offsets smallest. The loop stops within the tolerance, or when no cell
# brings the worse offset down by a picosecond.
#
# In the ECO the new nets are timed bare until they are routed, so the
# offsets there are estimates. Flat timing gives the ones that count.

set block_clock_tolerance 10.0
set block_clock_max_cells 10
# The pin's own driver, where the tree leaves the pin on a shared net.
set block_clock_driver BUFx12_ASAP7_75t_L
# Delay cells, with the delay that each added on a lone register clock pin
# (ps, SS and FF): the useful skew cells of the ECO.
set block_clock_delay_cells {
  BUFx2_ASAP7_75t_L 19.7 9.4
  BUFx2_ASAP7_75t_R 25.5 11.2
  HB1xp67_ASAP7_75t_R 28.3 11.9
  HB2xp67_ASAP7_75t_R 42.5 18.2
  HB4xp67_ASAP7_75t_R 75.5 33.1
}

proc block_clock_worst { slow fast } {
  return [expr { max(abs($slow), abs($fast)) }]
}

proc block_clock_mean { master corner } {
  set path $::env(BLOCK_VIEWS)/${master}_$corner.clock
  if { ![file exists $path] } {
    error "the block views have no clock figure $path"
  }
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  if { ![string is double -strict $text] || $text <= 0 } {
    error "$path holds no mean clock arrival: '$text'"
  }
  return $text
}

# Instances of hardened blocks and their clock pins: the input pin on a net
# of the clock type.
proc block_clock_pins { } {
  global block_modules
  set pins {}
  foreach inst [[block_of] getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni $block_modules } {
      continue
    }
    set found ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
        if { $found != "" } {
          error "[$inst getName] has more than one clock pin"
        }
        set found $iterm
      }
    }
    if { $found == "" } {
      error "no clock pin on [$inst getName]"
    }
    lappend pins $found
  }
  return $pins
}

# Offset of the block's mean from the top registers' mean, in ps, at a corner.
proc block_clock_offset { iterm corner } {
  global test_clock
  set top_mean [mean_clock_arrival $test_clock $corner]
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $test_clock]
  set arrival [expr { [dict get $arrivals $corner] * 1e12 }]
  return [expr { $arrival + [block_clock_mean [[$inst getMaster] getName] $corner] - $top_mean }]
}

proc block_clock_driver_of { iterm } {
  set net [$iterm getNet]
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if { $driver != "" && $loads == 1 && [llength [$net getBTerms]] == 0
       && [string match BUF* [[$driver getMaster] getName]] } {
    return $driver
  }
  return ""
}

# One cell between a pin and its net, at a location in um. The new net is of
# the clock type, and the old one loses its wires, so that the router routes
# both. Returns the new cell.
proc block_clock_insert { inst_name pin_name cell location name } {
  set inst [[block_of] findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  set inst_held [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/$pin_name] -location $location \
    -buffer_name ${name} -net_name ${name}_net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  set new_net [$iterm getNet]
  $new_net setSigType CLOCK
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  # insert_buffer may add a number to the names that it is given, so the new
  # cell is found as the driver of the pin's new net.
  foreach other [$new_net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  error "no driver on the new net of $inst_name/$pin_name"
}

# The offsets of every block as the loaded parasitics give them, one line.
proc block_clock_line { when } {
  global corners
  set parts {}
  foreach iterm [block_clock_pins] {
    set values {}
    foreach corner $corners {
      lappend values [format "%.1f" [block_clock_offset $iterm $corner]]
    }
    lappend parts "[[$iterm getInst] getName] [join $values /]"
  }
  return "block clock offsets $when (ps, [join $corners /]): [join $parts {, }]"
}

# Location of the cell that drives the net at a pin, in um.
proc block_clock_feed_location { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      lassign [[$other getInst] getLocation] x y
      return [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    }
  }
  return ""
}

# Balances every block's clock pin. With estimate set, the placement
# parasitics are estimated again after each cell. Returns the report lines
# and the new cells and nets: {lines cells nets}.
proc balance_block_clocks { { estimate 0 } } {
  global block_clock_tolerance block_clock_max_cells block_clock_driver block_clock_delay_cells corners
  set lines {}
  set cells {}
  set nets {}
  foreach iterm [block_clock_pins] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    set before {}
    foreach corner $corners {
      lappend before [format "%.1f (%s)" [block_clock_offset $iterm $corner] $corner]
    }
    set added {}
    set slow [block_clock_offset $iterm slow]
    set fast [block_clock_offset $iterm fast]
    while { [llength $added] < $block_clock_max_cells } {
      set worst [block_clock_worst $slow $fast]
      if { $worst <= $block_clock_tolerance || ($slow > 0 && $fast > 0) } {
        break
      }
      set improves 0
      foreach {candidate delay_slow delay_fast} $block_clock_delay_cells {
        if { [block_clock_worst [expr { $slow + $delay_slow }] [expr { $fast + $delay_fast }]] < $worst - 1.0 } {
          set improves 1
        }
      }
      if { !$improves } {
        break
      }
      set driver [block_clock_driver_of $iterm]
      if { $driver == "" } {
        # The pin gets a driver of its own first, which the delay cells
        # then feed.
        set cell $block_clock_driver
        set target_inst $name
        set target_pin $pin
        set cell_location [block_clock_feed_location $iterm]
      } else {
        set cell ""
        set best $worst
        foreach {candidate delay_slow delay_fast} $block_clock_delay_cells {
          set predicted [block_clock_worst [expr { $slow + $delay_slow }] [expr { $fast + $delay_fast }]]
          if { $predicted < $best - 1.0 } {
            set cell $candidate
            set best $predicted
          }
        }
        if { $cell == "" } {
          break
        }
        set target_inst [$driver getName]
        set target_pin A
        set cell_location [block_clock_feed_location [$driver findITerm A]]
      }
      # Every cell stands by the tree's leaf, so that the pin's own driver
      # drives the wire to the pin as the leaf did, and the block's edge,
      # where its signal pins crowd, gets no cell: in run 48's ECO, with
      # every cell at the pin, the router left 155 violations on these nets.
      if { $cell_location == "" } {
        set cell_location $location
      }
      regsub -all {[^A-Za-z0-9_]} $name _ stem
      set new [block_clock_insert $target_inst $target_pin $cell $cell_location \
        block_clock_${stem}_[llength $added]]
      lappend added [[$new getMaster] getName]
      lappend cells $new
      lappend nets [[$new findITerm Y] getNet]
      if { $estimate } {
        estimate_parasitics -placement
      }
      set slow [block_clock_offset $iterm slow]
      set fast [block_clock_offset $iterm fast]
    }
    set after {}
    foreach corner $corners {
      lappend after [format "%.1f (%s)" [block_clock_offset $iterm $corner] $corner]
    }
    set line [format "block clock %s/%s: mean %s from the top's mean, %d cells (%s), then %s" $name $pin \
      [join $before ", "] [llength $added] [join $added " "] [join $after ", "]]
    if { [block_clock_worst $slow $fast] > $block_clock_tolerance } {
      append line [format "; still more than %.1f ps off" $block_clock_tolerance]
    }
    puts $line
    lappend lines $line
  }
  return [list $lines $cells $nets]
}
