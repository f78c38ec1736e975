# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Follow-pin rails on M1 and M2 reach vertical M7 straps by via stacks, M8 straps carry the current sideways and
# the M9 straps, where the bumps land, run over the M7 straps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# At 0.416 um an M7 strap takes four cuts a row, whose pads stay clear of the even multiples that M5.W.3 forbids,
# and under the 0.64 um that M7 allows a vertical wire.
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.934 -pitch 2.7 -offset 1.452
# The M8 straps carry the current of the north band and the north-west corner, beyond the last bump row and far
# from a VSS column, sideways to the bumps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.7
add_pdn_stripe -grid core -layer M9 -width 0.62 -spacing 0.73 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
# Cut pitches wider than the defaults keep the V6 to V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are thin M4 bars across their width. M5 straps cross every bar, and M6 straps over them
# reach the M7 straps of the core grid, so no bar carries current far.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 3.072 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.114
pdngen
