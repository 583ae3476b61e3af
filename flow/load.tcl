source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# LIBRARIES
proc read_libraries { } {
  global tech_lef cell_lefs lef_dir lib_dir macro_masters block_modules corners corner_files

  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach block $block_modules {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libraries [dict get $corner_files $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $block_modules {
      read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
  }
}

# CONSTRAINTS
# Any message while the SDC is read (a pattern that matches nothing, an
# unknown command) stops the run, so a stale constraint is never ignored.
# The flow times the func SDC with the test pins free, so that shift paths
# get hold repair and the scan enable is buffered like any other net. A free
# test pin, scan inputs included, switches at a core clock edge of the tester,
# at the level's shift-mode minimum input delay for hold. Its setup is bounded
# by what shift mode asks (the shift period less the level's scan input
# budget), because in func the pins are held by case analysis, and timed at
# the core period they made repair rebuild the enable trees around paths that
# no mode has. Its paths into another clock domain are cut, because in the
# func SDC the clocks share no period, and in shift they run in phase and are
# timed by the shift SDC.
proc read_constraints { } {
  global platform_dir free_test_ports free_test_outputs test_clock free_test_min_delay free_test_max_delay

  tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
  if { [regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line] } {
    puts $sdc_messages
    error "the SDC raised a message: $line"
  }
  foreach port $free_test_ports {
    unset_case_analysis [get_ports $port]
    # The func SDC cuts the scan inputs' hold paths, since the pins are
    # static in func; the flow restores them, or shift-mode hold at the
    # chain heads would never be repaired.
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay $free_test_min_delay -clock $test_clock [get_ports $port]
    set_max_delay $free_test_max_delay -from [get_ports $port]
    foreach clock [all_clocks] {
      if { [get_name $clock] != $test_clock } {
        set_false_path -from [get_ports $port] -to $clock
      }
    }
  }

  # The func SDC cuts the scan outputs' hold paths too. In run 44 the port
  # edge registers' own clock feed brought the chain tails earlier, and
  # shift mode missed hold at scan_out[5] by 30.1 ps at FF.
  foreach port $free_test_outputs {
    unset_path_exceptions -hold -to [get_ports $port]
    set_output_delay -min $free_test_min_delay -clock $test_clock [get_ports $port]
  }

  source $platform_dir/setRC.tcl
}

# Once the tree is built, the free test pins count from the flops' mean
# clock arrival, as in shift mode. Against the bare clock the hold budget
# asked for the whole insertion delay on scan_en.
proc reference_free_test_ports { } {
  global free_test_ports free_test_outputs free_test_min_delay test_clock
  set reference [at_mean_arrival $test_clock]
  foreach port $free_test_ports {
    set_input_delay $free_test_min_delay {*}$reference [get_ports $port]
  }
  foreach port $free_test_outputs {
    set_output_delay -min $free_test_min_delay {*}$reference [get_ports $port]
  }
}

# Messages that the kit's libraries raise on every read.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# PORT REFERENCES
# at_mean_arrival picks, at each corner, the register whose clock arrives at
# the mean, with whatever parasitics are loaded when the SDC is read. Read
# before any, it picked one 15.6 ps under the extracted mean at FF on run
# 42's slice, where the flow read hold +8.0 ps and sign-off -11.8 ps. The SDC
# is read again once parasitics are loaded, and they are loaded again after
# it, since a load set after them is timed wrongly until then.
proc read_constraints_on_parasitics { reload } {
  read_constraints
  reference_free_test_ports
  set_propagated_clock [all_clocks]
  uplevel 1 $reload
}

proc load_stage { stage } {
  global level_dir
  read_libraries
  read_db $level_dir/$stage.odb
  read_constraints
}

proc save_stage { stage } {
  global level_dir
  write_db $level_dir/$stage.odb.tmp
  file rename -force $level_dir/$stage.odb.tmp $level_dir/$stage.odb
}

proc repair_hold { { setup_margin 0 } } {
  global hold_margin hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30
  set_dont_use $hold_cells
}

proc block_of { } {
  return [ord::get_db_block]
}
