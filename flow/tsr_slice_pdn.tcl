# RAILS AND STRAPS
# The M5 straps run over the SRAMs as well, so that the rows along a macro
# edge are tapped at the same pitch as any other row. Each rail crossing of
# an M5 strap takes a via stack whose M3 and M4 pads lie off the M4 tracks,
# and at a 2.16 um pair pitch the router's violations stood three times as
# dense at the straps as between them (run 26). At 2.7 um there are a fifth
# fewer stacks, at the same estimated worst drop.
# M6 carries no signals in the slice, so its straps keep the 2.16 um pitch.
# They are the slice's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM PINS
# The supply pins are M4 stripes, joined by the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
