# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Follow-pin rails on M1 and M2 reach the M9 straps by via stacks at every crossing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M9 straps stay under the 0.64 um that M7 allows a vertical wire, since each stack to the rails leaves an M7 pad as
# wide as the strap. At 0.6 um a stack holds six cuts a row, whose 0.594 um M5 pad is no even multiple of the
# M5 width (five cuts gave 0.48 um, which M5.W.3 forbids). Two straps a net in each 5.4 um keep the metal of one
# 1.2 um strap.
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 1.35
# M8 straps run parallel to the rails, so each lies midway between two rails, clear of the stacks' landings.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 2.62 -pitch 10.8 -offset 0.405 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# Cut pitches wider than the defaults keep the V6 to V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 bars across their width, which the M9 straps above reach by via stacks.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
pdngen
