source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
set handoff_dir $level_dir
if { [info exists ::env(HANDOFF_DIR)] } {
  set handoff_dir $::env(HANDOFF_DIR)
}
set sdc_file $handoff_dir/7_final.$mode.sdc
set written_file $sdc_file.unchecked
set facts_dir $handoff_dir/reports
file mkdir $facts_dir
set expected_file $facts_dir/7_final.$mode.sdc.expected
set read_back_file $facts_dir/7_final.$mode.sdc.read_back

# LIBRARIES AND PARASITICS
# Every corner that is handed off is loaded, so that the reference pin is the
# register nearest the mean clock arrival at SS, TT and FF together. The
# parasitics are read before the constraints, which choose that register.
set corners $view_corners
read_libraries
read_db $level_dir/7_final.odb
foreach corner $corners {
  read_spef -corner $corner $level_dir/7_final.$corner.spef
}

# PORT DELAY RECORD
# Each port delay that reaches the timer is kept with its reference pin, in
# the session of the mode's constraints and in that of the written file.
set port_delays [dict create]
proc record_port_delay { direction pin edge clock clock_edge reference source network side add delay } {
  global port_delays
  set clock_name -
  if { $clock != "NULL" } {
    set clock_name [get_name $clock]
  }
  set reference_name -
  if { $reference != "NULL" } {
    set reference_name [get_full_name $reference]
  }
  set edges $edge
  if { $edge ni {rise fall} } {
    set edges {rise fall}
  }
  set sides $side
  if { $side ni {min max} } {
    set sides {min max}
  }
  foreach data_edge $edges {
    foreach min_max $sides {
      dict set port_delays [list $direction [get_full_name $pin] $data_edge $min_max $clock_name $clock_edge] \
        [list $reference_name [format %.4f [sta::time_sta_ui $delay]] $source $network]
    }
  }
  sta::timer_set_${direction}_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
}
foreach direction {input output} {
  rename ::sta::set_${direction}_delay_cmd ::sta::timer_set_${direction}_delay_cmd
  interp alias {} ::sta::set_${direction}_delay_cmd {} record_port_delay $direction
}

# CONSTRAINTS
# The mode's constraints are read alone, without the flow's changes to the
# test pins.
if { $step == "write" } {
  # The comment block above a constraint, without its section heading, is
  # its reason. A command in a file sourced by the SDC has a source frame,
  # one in the SDC itself only the reader's line counter.
  proc reason_above { } {
    set file [info script]
    set line $::sta::include_line
    for { set level [info frame] } { $level > 0 } { incr level -1 } {
      set frame [info frame $level]
      if { [dict get $frame type] == "source" && [file extension [dict get $frame file]] == ".sdc" } {
        set file [dict get $frame file]
        set line [dict get $frame line]
        break
      }
    }
    set lines [split [read_file $file] \n]
    set index [expr { $line - 1 }]
    while { $index > 0 && [string index [lindex $lines [expr { $index - 1 }]] end] == "\\" } {
      incr index -1
    }
    set reason {}
    for { incr index -1 } { $index >= 0 } { incr index -1 } {
      set text [string trim [lindex $lines $index]]
      if { ![regexp {^#\s*(.*)$} $text -> words] } {
        break
      }
      if { ![regexp {^[A-Z0-9 ,-]+$} $words] } {
        set reason [linsert $reason 0 $words]
      }
    }
    if { $reason == {} } {
      error "no reason above line $line of [file tail $file]"
    }
    return [join $reason " "]
  }

  # Exceptions take their reason as -comment, which write_sdc keeps.
  proc with_reason { command args } {
    if { "-comment" ni $args } {
      set args [linsert $args 0 -comment [reason_above]]
    }
    uplevel 1 [linsert $args 0 $command]
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command ::timer_$command
    interp alias {} ::$command {} with_reason ::timer_$command
  }

  # Case analysis has no -comment, so its reasons go back in by pin name.
  set case_reasons [dict create]
  proc case_with_reason { args } {
    global case_reasons
    set reason [reason_above]
    foreach object [lindex $args end] {
      dict set case_reasons [get_full_name $object] $reason
    }
    uplevel 1 [linsert $args 0 ::timer_set_case_analysis]
  }
  rename ::set_case_analysis ::timer_set_case_analysis
  interp alias {} ::set_case_analysis {} case_with_reason

  set ::clock_tree_built 1
  set constraints $::env(SDC_FILE)
} else {
  set constraints $written_file
  set text [read_file $constraints]
  if { [regexp -line {^\s*(source|proc)\s.*$} $text line] } {
    error "[file tail $constraints] is not standalone: $line"
  }
}
tee -variable sdc_messages -quiet [list read_sdc $constraints]
if { [regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line] } {
  puts $sdc_messages
  error "[file tail $constraints] raised a message: $line"
}

# TIMING FACTS
# Port delays with their reference pins, case analysis, clocks, the worst
# slack at every port, and at each corner the total negative slack and the
# worst path between each pair of clocks.
proc format_time { value } {
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return none
  }
  return [format %.3f $value]
}

set facts [dict create]
dict for {key value} $port_delays {
  dict set facts [concat delay $key] $value
}
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  dict set facts [list clock [get_name $clock]] \
    [list [get_property $clock period] [get_property $clock is_propagated] $sources]
}
# A port held by case analysis starts no path, but OpenSTA still gives it a
# slack, which depends on whether its input delay was set before the first
# timing update (the slice's scan_en in shift, run 22: none from the
# constraints, -3031.7 ps from the written file), so only its value is compared.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if { $value in {0 1} } {
    dict set facts [list constant $name] $value
    continue
  }
  foreach side {max min} {
    dict set facts [list slack $name $side] [format_time [get_property $port slack_$side]]
  }
}
foreach corner $corners {
  foreach side {max min} {
    dict set facts [list tns $corner $side] [format_time [sta::total_negative_slack -$side -corner $corner]]
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        set paths [find_timing_paths -path_delay $side -corner $corner -from $launch -to $capture -group_path_count 1]
        set worst none
        if { [llength $paths] > 0 } {
          set path [lindex $paths 0]
          set worst [list [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [format_time [get_property $path slack]]]
        }
        dict set facts [list path $corner $side [get_name $launch] [get_name $capture]] $worst
      }
    }
  }
}
set fact_lines {}
foreach key [lsort [dict keys $facts]] {
  lappend fact_lines [list $key [dict get $facts $key]]
}

if { $step == "write" } {
  # WRITE
  # write_sdc keeps the reference pins and the exceptions' comments. The
  # units are stated, and read_sdc warns if they differ from the libraries'.
  write_sdc -no_timestamp $written_file.raw
  set lines {}
  foreach line [split [read_file $written_file.raw] \n] {
    if { [regexp {^set_case_analysis \S+ \[get_(?:ports|pins) \{(.*)\}\]$} $line -> name] } {
      if { ![dict exists $case_reasons $name] } {
        error "write_sdc wrote case analysis on $name, which the constraints do not set"
      }
      lappend lines "# [dict get $case_reasons $name]"
    }
    lappend lines $line
    if { [regexp {^current_design } $line] } {
      lappend lines "# Mode $mode of $design_name, from constraints/[file tail $constraints] on the final database, written by flow/handoff_sdc.tcl"
      lappend lines "set_units -time ps -capacitance fF"
    }
  }
  file delete $written_file.raw
  set out [open $written_file w]
  puts -nonewline $out [join $lines \n]
  close $out
  set out [open $expected_file w]
  puts $out [join $fact_lines \n]
  close $out
  puts "handoff_sdc: [dict size $facts] facts of the $mode constraints in [file tail $expected_file]"
} else {
  # CHECK
  # The written file must give the same facts as the mode's constraints, or
  # it is not handed off.
  set out [open $read_back_file w]
  puts $out [join $fact_lines \n]
  close $out
  set expected [dict create]
  foreach line [split [string trim [read_file $expected_file]] \n] {
    dict set expected [lindex $line 0] [lindex $line 1]
  }
  if { [dict size $expected] == 0 } {
    error "[file tail $expected_file] holds no facts"
  }
  set differences 0
  dict for {key value} $expected {
    if { ![dict exists $facts $key] } {
      puts "handoff_sdc: missing from the written file: $key ($value)"
      incr differences
    } elseif { [dict get $facts $key] != $value } {
      puts "handoff_sdc: $key is $value in the constraints, [dict get $facts $key] in the written file"
      incr differences
    }
  }
  dict for {key value} $facts {
    if { ![dict exists $expected $key] } {
      puts "handoff_sdc: only in the written file: $key ($value)"
      incr differences
    }
  }
  if { $differences > 0 } {
    error "[file tail $written_file]: $differences of [dict size $expected] facts differ from the constraints"
  }
  file rename -force $written_file $sdc_file
  puts "handoff_sdc: [dict size $expected] facts of the $mode constraints alike, [file tail $sdc_file] written"
}
