source $::env(FLOW_DIR)/load.tcl

# Power is judged at the typical corner, as the sign-off does.
set corners {typ}
set power_corner typ
set macro_power_mw {fakeram7_64x256 3.0 fakeram7_128x64 3.0 fakeram_256x128 3.0 fakeram_256x64 3.0 fakeram7_256x256 5.0}
load_stage 4_place
estimate_parasitics -placement

# PEAK ACTIVITY
# A half-density random syndrome toggles each data input half the time, and
# the probe pipeline runs every cycle, so every net is given the same rate.
# The SRAMs are charged as the specification gives, not by their Liberty.
set activity 0.5
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity

set corner [lindex $power_corner 0]
report_power -corner $corner > $report_dir/power_estimate.txt

set sram_mw 0.0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if { [dict exists $macro_power_mw $master] } {
    set sram_mw [expr { $sram_mw + [dict get $macro_power_mw $master] }]
  }
}
set fh [open $report_dir/power_estimate.txt a]
puts $fh "activity $activity on every net, corner $corner"
puts $fh [format "SRAM charge %.1f mW" $sram_mw]
close $fh
