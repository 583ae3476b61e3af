source $::env(FLOW_DIR)/settings.tcl

set work $::env(GRID_WORK)
file mkdir $work

# LIBRARIES AND DATABASE
# Power is taken at the typical corner.
foreach lib [cell_libraries TT] {
  read_liberty $lib
}
foreach macro $sram_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(GRID_DB)
read_sdc constraints/$::env(LEVEL)_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, so they take M7's sheet resistance.
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  if { [$tech findLayer $layer] != "NULL" && [[$tech findLayer $layer] getResistance] == 0 } {
    [$tech findLayer $layer] setResistance $m7
  }
}

# INSTANCE POWER
# Every instance is given its power explicitly. With a workload, each
# standard cell draws what the workload's run measured. For the estimate,
# every net toggles at half the clock rate, as for the grid plan. Each SRAM
# is charged as the specification gives, and each slice instance draws the
# slice's own peak power.
set macro_watts {fakeram7_64x256 3e-3 fakeram7_128x64 3e-3 fakeram_256x128 3e-3 fakeram_256x64 3e-3 fakeram7_256x256 5e-3}
set measured [dict create]
if { $::env(GRID_ACTIVITY) == "estimate" } {
  set_power_activity -input -activity 0.5
  set_power_activity -global -activity 0.5
} else {
  set handle [open $::env(GRID_ACTIVITY)]
  gets $handle
  while { [gets $handle line] >= 0 } {
    set fields [split $line \t]
    dict set measured [lindex $fields 0] [lindex $fields 5]
  }
  close $handle
}
set total 0.0
set groups [dict create cells 0.0 srams 0.0 slices 0.0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $macro_watts $master] } {
    set watts [dict get $macro_watts $master]
    dict set groups srams [expr { [dict get $groups srams] + $watts }]
  } elseif { $master == "tsr_slice" } {
    set watts [expr { $::env(GRID_SLICE_MW) / 1e3 }]
    dict set groups slices [expr { [dict get $groups slices] + $watts }]
  } elseif { [[$inst getMaster] getType] != "CORE" } {
    continue
  } elseif { [dict size $measured] > 0 } {
    if { ![dict exists $measured $name] } {
      error "the workload gives no power for $name"
    }
    set watts [dict get $measured $name]
    dict set groups cells [expr { [dict get $groups cells] + $watts }]
  } else {
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    dict set groups cells [expr { [dict get $groups cells] + $watts }]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr { $total + $watts }]
}
puts [format "POWER total %.2f mW, cells %.2f, SRAMs %.2f, slices %.2f" [expr { 1e3 * $total }] \
  [expr { 1e3 * [dict get $groups cells] }] [expr { 1e3 * [dict get $groups srams] }] \
  [expr { 1e3 * [dict get $groups slices] }]]

# SOURCES
# The top is fed at its bumps' feed points, each a square as wide as the
# strap under it, as the sign-off takes them. The solver feeds a net over
# its pins, so the M9 pins become plain straps and the feed squares become
# the pins. The slice is fed over its M6 pins, as the top's M7 reaches them.
set sources [dict create]
if { $::env(GRID_BUMPS) != "" } {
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

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name $::env(GRID_NETS) {
  set net [$block findNet $name]
  if { [dict exists $sources $name] } {
    feed_at_bumps $net [dict get $sources $name]
  }
  analyze_power_grid -net $name -voltage_file $work/$name.voltage.csv
}
