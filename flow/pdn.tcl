# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# Every rail reaches M9 by a via stack two cuts wide at each crossing, since no strap may use
# M3 to M7. The stacks are generated before any M8 exists, because pdngen closes a stack under
# a horizontal M8 strap of either net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 3.24 -spacing 0.82 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# macro supply stripes
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
# Four columns keep each stack's M5 pad at 0.366 um across. The deck allows at most 0.48 um on M5
# (M5.W.2) and no even multiple of 0.048 um (M5.W.3), so five columns, 0.48 um, broke the second rule
# and six, 0.594 um, would break the first.
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 4 -max_rows 5
