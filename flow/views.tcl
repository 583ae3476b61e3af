source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

# One corner per session: with several loaded, every timing model would
# take the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set stage $::env(VIEWS_FROM)
set views_dir $level_dir/views
file mkdir $views_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach lib [cell_libraries [dict get $corner_files $corner]] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $level_dir/$stage.odb

# The views are written without the port driving cell, which
# write_timing_model would count into every arc.
set ::port_driver 0
read_constraints

# A database with a clock tree is timed on its propagated clock; with the
# ideal clock, the model would put the whole latency budget into every arc.
# The final stage has an extraction per corner. The route stage has one,
# from the kit's single extraction rule set, and it stands in for every
# corner: such views are early ones, for building the top beside the slice.
if { [regexp {^[567]_} $stage] } {
  set_propagated_clock [all_clocks]
}
if { [file exists $level_dir/$stage.$corner.spef] } {
  read_spef $level_dir/$stage.$corner.spef
} elseif { [file exists $level_dir/$stage.spef] } {
  puts "views: $stage.spef stands in for the $corner corner's extraction"
  read_spef $level_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib.tmp

# INPUT TRANSITION LIMITS
# The model's input constraints hold only up to the transition that the
# constraints give the pin, so that transition becomes the pin's limit,
# which the level above repairs to and signs off against.
if { [info exists ::top_input_transition] } {
  set limited {}
  foreach port $::top_inputs {
    regsub {\[\d+\]$} [get_full_name $port] {} name
    dict set limited $name 1
  }
  set lines {}
  set pending ""
  foreach line [split [read_file $views_dir/${design_name}_$corner.lib.tmp] \n] {
    lappend lines $line
    if { [regexp {^\s*(?:pin|bus)\("([^"]+)"\)\s*\{} $line -> name] } {
      set pending $name
    } elseif { $pending != "" && [regexp {^(\s*)direction : input;} $line -> indent] } {
      if { [dict exists $limited $pending] } {
        lappend lines "${indent}max_transition : $::top_input_transition;"
        dict set limited $pending 2
      }
      set pending ""
    }
  }
  dict for {name state} $limited {
    if { $state != 2 } {
      error "the timing model has no input $name to limit"
    }
  }
  set out [open $views_dir/${design_name}_$corner.lib.tmp w]
  puts -nonewline $out [join $lines \n]
  close $out
  puts "views: transition limit of $::top_input_transition ps on [dict size $limited] inputs"
}
file rename -force $views_dir/${design_name}_$corner.lib.tmp $views_dir/${design_name}_$corner.lib

# The registers' mean clock arrival behind the clock port, in ps, at this
# corner. The level above balances the arrival at each instance's clock pin
# against its own registers' mean with it, since the port budgets count both
# levels from one mean. A level without a built tree writes no such file.
if { [regexp {^[567]_} $stage] } {
  set block_mean [mean_clock_arrival $test_clock]
  if { $block_mean <= 0.0 } {
    error "no mean clock arrival at the registers of $stage"
  }
  set out [open $views_dir/${design_name}_$corner.clock.tmp w]
  puts $out [format "%.2f" $block_mean]
  close $out
  file rename -force $views_dir/${design_name}_$corner.clock.tmp $views_dir/${design_name}_$corner.clock
}

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef.tmp
  # Each obstruction covers the whole outline. The abstract of a database
  # before routing obstructs only the core and the pins, and the router later
  # takes the margin too (run 20: the routed slice's wires reach 0.52 um from
  # its west edge), so the top could route over the slice's own wires.
  set die [[block_of] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [expr { [$die xMin] / 1e3 }] [expr { [$die yMin] / 1e3 }] \
    [expr { [$die xMax] / 1e3 }] [expr { [$die yMax] / 1e3 }]]
  set lines {}
  set in_obs 0
  set rects 0
  foreach line [split [read_file $views_dir/$design_name.lef.tmp] \n] {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^(\s*)RECT\s} $line -> indent] } {
      set line "$indent$outline"
      incr rects
    }
    lappend lines $line
  }
  if { $rects == 0 } {
    error "the abstract has no obstruction to widen"
  }
  set out [open $views_dir/$design_name.lef.tmp w]
  puts -nonewline $out [join $lines \n]
  close $out
  file rename -force $views_dir/$design_name.lef.tmp $views_dir/$design_name.lef
  puts "views: $rects obstructions widened to the outline"
  write_verilog $views_dir/$design_name.v
  write_sdc -no_timestamp $views_dir/$design_name.sdc
}
