# BLOCK CLOCK PINS
# The slice port budgets count the top's and the slice's port registers from
# one mean clock arrival, so a hardened block's registers must reach their
# mean when the top's registers reach theirs. The tree builder clocks a
# block's pin against a latency of its own choosing: in run 47 it gave each
# slice's clock pin 266.1 ps at SS, which put the slices' registers about
# 90 ps before the top's mean (752.4 ps), and their port registers 135 to
# 160 ps before it, beyond the skew that the budgets carry.
#
# The block's views give its registers' mean arrival behind its clock pin at
# each corner (<master>_<corner>.clock, written beside the timing models from
# the same session). A block's offset is its pin's arrival plus that figure,
# less the top registers' mean. A delay cell slows the slow corner about
# twice as much as the fast one, while the two trees scale apart between the
# corners (in run 47's flat timing the slices' registers came 53 to 93 ps
# before the top's mean at SS and 19 ps before to 29 ps after it at FF), so
# the cells are chosen for the smaller of the two offsets' worst: delay
# cells go in front of the pin's driver, one at a time, each the one whose
# delays leave the worst offset of the two corners smallest, while that
# worst falls by more than a picosecond and is over the tolerance. A block
# clocked late is left as it is and reported.
#
# The new nets have no parasitics until they are routed, so the offsets are
# estimates here. On run 47's routed top the pin's own driver took the
# arrival 24 ps (SS) and 41 ps (FF) earlier as estimated: the tree's leaf
# no longer drives the pin's 37.8 fF at the end of its wire, and the short
# new nets count no wire. The ECO reports the offsets again on its own
# extraction, and flat timing on the final databases gives the offsets that
# count, from sign-off's extraction of both levels.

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

# Balances every block's clock pin. Returns the report lines and the
# new cells and nets: {lines cells nets}.
proc balance_block_clocks { } {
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
      set driver [block_clock_driver_of $iterm]
      if { $driver == "" } {
        # The pin gets a driver of its own first, which the delay cells
        # then feed.
        set cell $block_clock_driver
        set target_inst $name
        set target_pin $pin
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
      }
      regsub -all {[^A-Za-z0-9_]} $name _ stem
      set new [block_clock_insert $target_inst $target_pin $cell $location \
        block_clock_${stem}_[llength $added]]
      lappend added [[$new getMaster] getName]
      lappend cells $new
      lappend nets [[$new findITerm Y] getNet]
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
