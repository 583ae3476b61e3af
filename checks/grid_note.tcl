source $::env(FLOW_DIR)/settings.tcl

set work $::env(GRID_WORK)
file mkdir $work

# The power step writes each instance's power, and the grid step solves in
# a session of its own with no Liberty loaded. With Liberty loaded the solver
# drew more current than it was given: one slice cell at 1 mW and every other
# instance at zero gave 25 times the mean drop of the same solve without
# Liberty, and the slice's worst drop ranged from 0.59% to 9.3% with the
# timing setup of the session.
if { $::env(GRID_STEP) == "power" } {
  # LIBRARIES AND DATABASE
  # Power is taken at the typical corner.
  if { $::env(GRID_ACTIVITY) == "estimate" } {
    foreach lib [cell_libraries TT] {
      read_liberty $lib
    }
    foreach macro $sram_masters {
      read_liberty $lib_dir/$macro.lib
    }
  }
  read_db $::env(GRID_DB)
  set block [ord::get_db_block]
  if { $::env(GRID_ACTIVITY) == "estimate" } {
    read_sdc constraints/$::env(LEVEL)_func.sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set_power_activity -input -activity $::env(GRID_ESTIMATE_ACTIVITY)
    set_power_activity -global -activity $::env(GRID_ESTIMATE_ACTIVITY)
  }

  # INSTANCE POWER
  # Every instance is given its power, fill and taps too. With a workload,
  # each cell draws what the workload's run measured. For the estimate,
  # every net takes one activity, as for the grid plan. Each SRAM is charged
  # as the specification gives, and each slice instance draws the slice's
  # own peak power.
  set macro_watts {fakeram7_64x256 3e-3 fakeram7_128x64 3e-3 fakeram_256x128 3e-3 fakeram_256x64 3e-3 fakeram7_256x256 5e-3}
  set measured [dict create]
  if { $::env(GRID_ACTIVITY) != "estimate" } {
    set handle [open $::env(GRID_ACTIVITY)]
    gets $handle
    while { [gets $handle line] >= 0 } {
      set fields [split $line \t]
      dict set measured [lindex $fields 0] [lindex $fields 5]
    }
    close $handle
  }
  set handle [open $work/power.tsv w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if { [dict exists $macro_watts $master] } {
      set group sram
      set watts [dict get $macro_watts $master]
    } elseif { $master == "tsr_slice" } {
      set group slice
      set watts [expr { $::env(GRID_SLICE_MW) / 1e3 }]
    } elseif { $::env(GRID_ACTIVITY) != "estimate" } {
      if { ![dict exists $measured $name] } {
        error "the workload gives no power for $name"
      }
      set group cell
      set watts [dict get $measured $name]
    } else {
      set group cell
      set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    }
    puts $handle [join [list [$inst getName] $name $master $group $watts] \t]
  }
  close $handle
  exit
}

# DATABASE
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
puts "UNITS $units"

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, so they take M7's sheet resistance.
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  if { [$tech findLayer $layer] != "NULL" && [[$tech findLayer $layer] getResistance] == 0 } {
    [$tech findLayer $layer] setResistance $m7
  }
}
set resistance [dict create]
set handle [open $work/layers.tsv w]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
    dict set resistance [$layer getName] [$layer getResistance]
    puts $handle [join [list [$layer getName] [$layer getType] [$layer getResistance]] \t]
  }
}
close $handle

# SUPPLY WIRES
# Written before the top's pins are turned into feed squares below.
set handle [open $work/wires.tsv w]
foreach name $::env(GRID_NETS) {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set layers "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
        set kind VIA
      } else {
        set layers [[$box getTechLayer] getName]
        set kind [$box getWireShapeType]
      }
      puts $handle [join [list $name $kind $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [join [list $name PIN [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $handle [join [list [$inst getName] MACRO [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax]] \t]
  }
}
set die [$block getDieArea]
puts $handle [join [list - DIE - [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
close $handle

# INSTANCE POWER
set handle [open $work/power.tsv]
set given 0
while { [gets $handle line] >= 0 } {
  lassign [split $line \t] name clean_name master group watts
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "the power step names $name, which the database does not hold"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr given
}
close $handle
if { $given != [llength [$block getInsts]] } {
  error "the power step gives $given of [llength [$block getInsts]] instances"
}

# SOURCES
# The top is fed at its bumps' feed points, each a square as wide as the
# strap under it, as the sign-off takes them. The solver feeds a net over
# its pins, so the M9 pins become plain straps and the feed squares become
# the pins. The slice is fed over its M6 pins, as the top's M7 reaches them.
set sources [dict create]
if { $::env(GRID_BUMPS) != "" } {
  foreach name {bump_pitch bump_x bump_y} {
    set property [odb::dbDoubleProperty_find $block $name]
    if { $property == "NULL" } {
      error "the database records no $name"
    }
    puts "BUMP $name [$property getValue]"
  }
  set handle [open $::env(GRID_BUMPS)]
  while { [gets $handle line] >= 0 } {
    lassign $line net layer x y
    dict lappend sources $net [list $layer $x $y]
  }
  close $handle
}

proc feed_at_bumps { net points } {
  global block tech units
  set straps {}
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend straps [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach point $points {
    lassign $point layer x y
    set x [expr { round($x * $units) }]
    set y [expr { round($y * $units) }]
    set found 0
    foreach strap $straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if { $strap_layer != $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
        continue
      }
      set half [expr { min($x1 - $x0, $y1 - $y0) / 2 }]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr { max($x0, $x - $half) }] [expr { max($y0, $y - $half) }] \
        [expr { min($x1, $x + $half) }] [expr { min($y1, $y + $half) }]
      set found 1
      break
    }
    if { !$found } {
      error "the [$net getName] bump at $point lies on no $layer pin of its net"
    }
  }
  $pin setPlacementStatus FIRM
}

proc set_ideal { layers } {
  global tech resistance ideal_factor
  dict for {name ohms} $resistance {
    set factor [expr { $name in $layers ? $ideal_factor : 1.0 }]
    [$tech findLayer $name] setResistance [expr { $ohms * $factor }]
  }
  psm::clear_solvers
}

# ANALYSIS
# After the full solve, each stage makes some more layers almost ideal,
# from the sources down, so the drop that each stage removes is the share
# of the layers that it adds.
set ideal_factor $::env(GRID_IDEAL_FACTOR)
set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name $::env(GRID_NETS) {
  set net [$block findNet $name]
  if { [dict exists $sources $name] } {
    feed_at_bumps $net [dict get $sources $name]
  }
  set_ideal {}
  analyze_power_grid -net $name -voltage_file $work/$name.voltage.csv
  set ideal {}
  set stage 0
  foreach layers $::env(GRID_STAGES) {
    incr stage
    lappend ideal {*}[split $layers ,]
    set_ideal $ideal
    analyze_power_grid -net $name -voltage_file $work/$name.stage$stage.voltage.csv
  }
  set_ideal {}
}
