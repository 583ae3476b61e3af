# BUMP PLAN
# VDD and VSS bumps alternate in a checkerboard on a 50 um grid, with a VDD
# bump on the centre of the die. The bump column on the centre line makes
# the mirrored east slices see the alignment and polarity of their west
# twins. The plan is kept in the database, where signoff/gen_bumps.tcl reads
# it to place the feed points.
set bump_pitch 50.0
set block [block_of]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_x [expr { [$die xCenter] / 1e3 }]
set bump_y [expr { [$die yCenter] / 1e3 }]
odb::dbDoubleProperty_create $block bump_pitch $bump_pitch
odb::dbDoubleProperty_create $block bump_x $bump_x
odb::dbDoubleProperty_create $block bump_y $bump_y

# M8 AND M9 STRAPS
# Both layers carry power only. VDD and VSS straps alternate at a pair pitch
# of a ninth of the bump pitch, so every bump row and column sees nearly the
# same pattern (5.556 um drifts 12 nm over three bump pitches). The deck asks
# 1 um between straps this long, which leaves 1.778 um straps. Six straps
# centred on a bump line span 15.67 um, so three whole straps of each net lie
# under every 16 um pad. The offset places the centre of the first strap,
# which is VSS.
set strap_spacing 1.0
set strap_pitch [format %.3f [expr { $bump_pitch / 9 }]]
set strap_width [format %.3f [expr { $strap_pitch / 2 - $strap_spacing }]]
proc strap_offset { bump origin } {
  global strap_pitch strap_width strap_spacing
  set start [expr { $bump - $strap_spacing / 2 - $strap_width / 2 - $origin }]
  return [format %.3f [expr { $start - floor($start / $strap_pitch) * $strap_pitch }]]
}

# SPINE AND TOP STRAPS
# The spine rows join M7 directly, so the M7 pitch sets how far a cell can
# be from a rail tap. Narrow straps at 2.7 um keep that short for about the
# M7 tracks of 0.544 um straps at 5.4 um. The M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -starts_with GROUND -offset [strap_offset $bump_y [expr { [$core yMin] / 1e3 }]]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -starts_with GROUND -offset [strap_offset $bump_x [expr { [$core xMin] / 1e3 }]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Their M6 straps are the supply pins, crossed by M7 straps of their own at
# the slice's M6 pitch. Top signals could cross a slice only on M7, and the
# west pins lie in the channel between the slices, so the denser M7 costs
# little there. The V6 cuts need the wider pitch.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tsr_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

# SPINE SRAMS
# Their supply pins are M4 stripes, crossed by M5 and M6 straps up to M7.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
