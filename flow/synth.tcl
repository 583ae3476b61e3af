yosys -import

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

set report_dir $::env(LEVEL_DIR)/reports
file mkdir $report_dir

# LIBRARIES
set slow_libraries [cell_libraries SS]
set macro_libraries {}
foreach macro $macro_masters {
  lappend macro_libraries $lib_dir/$macro.lib
}
# Every SRAM wrapper is elaborated, including those of the other level.
set sram_libraries {}
foreach macro $sram_masters {
  lappend sram_libraries $lib_dir/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libraries {*}$sram_libraries

# RTL
# The hardened block is read from its RTL for its ports only.
set slang_args [list --top $design_name --ignore-assertions]
foreach block $block_modules {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# GENERIC SYNTHESIS
synth -top $design_name -flatten -noabc

# Registers take the name of the wire they drive, so equivalence can pair them.
yosys rename -wire
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# COMBINATIONAL MAPPING
set liberty_args {}
foreach lib $slow_libraries {
  lappend liberty_args -liberty $lib
}
set constraints $::env(LEVEL_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D $synth_delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# CHECKS AND OUTPUT
tee -o $report_dir/synth_check.txt check -assert -mapped
set macro_liberty_args {}
foreach lib $macro_libraries {
  lappend macro_liberty_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}$macro_liberty_args

write_verilog -noattr -noexpr -nohex -nodec $::env(LEVEL_DIR)/1_synth.v.tmp

# A hardened block is a plain cell to OpenROAD, which reads no parameters,
# so the RTL's parameter values are taken off its instances.
set handle [open $::env(LEVEL_DIR)/1_synth.v.tmp]
set netlist [read $handle]
close $handle
foreach block $block_modules {
  set pattern [string map [list BLOCK $block] {(\n\s*BLOCK) #\((?:\s*\.\w+\([^)]*\),?)*\s*\)}]
  regsub -all $pattern $netlist {\1} netlist
}
set handle [open $::env(LEVEL_DIR)/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
file delete $::env(LEVEL_DIR)/1_synth.v.tmp
