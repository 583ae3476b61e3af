source $::env(FLOW_DIR)/load.tcl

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
file rename -force $views_dir/${design_name}_$corner.lib.tmp $views_dir/${design_name}_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  write_verilog $views_dir/$design_name.v
  write_sdc -no_timestamp $views_dir/$design_name.sdc
}
