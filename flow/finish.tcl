source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
load_stage 6_route_eco

reference_free_test_ports
set_propagated_clock [all_clocks]

# FILL
# Each threshold voltage needs its own fillers, since the fill matches its
# neighbours' implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# DATABASE AND NETLIST
# These are written before extraction, which drops the router's patches.
save_stage 7_final
write_def $level_dir/7_final.def
write_verilog $level_dir/7_final.v
write_sdc -no_timestamp $level_dir/7_final.sdc

# PARASITICS
# The kit ships one set of extraction rules, with no minimum or maximum
# model, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/7_final.slow.spef.tmp
foreach corner $view_corners {
  file copy -force $level_dir/7_final.slow.spef.tmp $level_dir/7_final.$corner.spef
}
file delete $level_dir/7_final.slow.spef.tmp

# FINAL TIMING
# Each loaded corner reads its own file.
foreach corner $corners {
  read_spef -corner $corner $level_dir/7_final.$corner.spef
}
read_constraints_on_parasitics {
  foreach corner $corners {
    read_spef -corner $corner $level_dir/7_final.$corner.spef
  }
}
sta::redirect_file_begin $report_dir/7_final.checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
set clock_lines {}
foreach corner $corners {
  lappend clock_lines [format "clock insertion  %.1f ps mean at the flops (%s)" \
    [mean_clock_arrival $test_clock $corner] $corner]
}
stage_report 7_final 1 $clock_lines
stage_image 7_final

# GDS
# The cell libraries' GDS fill the LEF outlines. The kit has no GDS for its
# fakeram blocks, so those cells stay empty.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set lef_files [concat [list $tech_lef] $cell_lefs]
foreach macro $macro_masters {
  lappend lef_files $lef_dir/$macro.lef
}
foreach block $block_modules {
  lappend lef_files $::env(BLOCK_VIEWS)/$block.lef
  lappend gds_files [file dirname $level_dir]/$block/7_final.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/gds.py \
  --tech $platform_dir/KLayout/asap7.lyt \
  --def $level_dir/7_final.def \
  --top $design_name \
  --lef {*}$lef_files \
  --gds {*}$gds_files \
  --allow-empty {fakeram.*} \
  --output $level_dir/7_final.gds >@ stdout 2>@ stderr
