# Spoils a placed slice in four ways that check_floorplan must report: an
# outer syndrome SRAM turned so its pins face the die edge, a port moved to
# the north edge, two scan chains joined into one of more than 400 flops,
# and a standard cell moved into the halo of another syndrome SRAM.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set sram [$block findInst {u_rotate.g_rotator\[0\].u_syndrome.u_macro}]
set x [[$sram getBBox] xMin]
set y [[$sram getBBox] yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus LOCKED

set port [$block findBTerm {match_valid}]
set die [$block getDieArea]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [[$block getTech] findLayer M5] \
  [expr { [$die xCenter] }] [expr { [$die yMax] - 200 }] \
  [expr { [$die xCenter] + 24 }] [$die yMax]
$pin setPlacementStatus PLACED

# Chain 1 is hung behind chain 0, whose end now feeds chain 1's first flop.
proc scan_input_of { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
set chain0_out [[$block findBTerm {scan_out[0]}] getNet]
set chain1_in [[$block findBTerm {scan_in[1]}] getNet]
set first [scan_input_of $chain1_in]
$first disconnect
$first connect $chain0_out

set cell ""
foreach inst [$block getInsts] {
  if { [string match BUFx2* [[$inst getMaster] getName]] } {
    set cell $inst
    break
  }
}
set sram_box [[$block findInst {u_rotate.g_rotator\[1\].u_syndrome.u_macro}] getBBox]
$cell setLocation [expr { [$sram_box xMax] + 1000 }] [expr { [$sram_box yMin] + 5400 }]

write_db $::env(BAD_DB)
