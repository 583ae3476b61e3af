# Bumps sit on a 50 um grid, VDD and VSS alternating, with a bump column on
# the die's vertical centre line so that the mirrored east slices see the
# west slices' alignment. Under every bump row and column run two VDD and
# VSS pairs of M8 and M9 straps (the layers allow 2 um at most), so each
# 16 um pad lands on both rails.
set bump_pitch 50.0
set die [[block_of] getDieArea]
set core [[block_of] getCoreArea]
set bump_x [expr { [$die xCenter] / 1e3 }]
set bump_y [expr { [$core yMin] / 1e3 + 25.0 }]

set pair_width 2.0
set pair_spacing 1.0
set group_span [expr { 4 * $pair_width + 3 * $pair_spacing }]
proc pair_offset { bump origin shift } {
  global bump_pitch group_span
  set start [expr { $bump - $group_span / 2 + $shift - $origin }]
  return [format %.3f [expr { $start - floor($start / $bump_pitch) * $bump_pitch }]]
}
set core_x [expr { [$core xMin] / 1e3 }]
set core_y [expr { [$core yMin] / 1e3 }]

# SPINE AND TOP STRAPS
# The spine rows join M7 directly, and M7 crosses the slices to their M6
# pins. The M9 straps under the bumps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
foreach shift [list 0 [expr { 2 * ($pair_width + $pair_spacing) }]] {
  add_pdn_stripe -grid core -layer M8 -width $pair_width -spacing $pair_spacing -pitch $bump_pitch \
    -offset [pair_offset $bump_y $core_y $shift]
  add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_spacing -pitch $bump_pitch \
    -offset [pair_offset $bump_x $core_x $shift]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Their M6 straps are the supply pins. The V6 cuts need the wider pitch.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsr_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SPINE SRAMS
# Their supply pins are M4 stripes, crossed by M5 and M6 straps up to M7.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
